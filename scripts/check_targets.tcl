# Floorplan, Vt and clock targets of one level that signoff does not measure
# Usage: CHECK_ODB=db CHECK_LIBS="libs" CHECK_SDC=sdc [CHECK_SPEF=spef] [CHECK_CORNER=name] openroad -exit scripts/check_targets.tcl

set failures 0
set unmeasured 0
proc verdict {name status figure} {
    global failures unmeasured
    switch $status {
        1 { set word pass }
        0 { set word FAIL; incr failures }
        default { set word "NOT RUN"; incr unmeasured }
    }
    puts [format "targets: %-22s %-8s %s" $name $word $figure]
}

foreach name {CHECK_ODB CHECK_LIBS CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "targets: FAIL ($name is not set)"
        exit 1
    }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
    if {![file exists $file]} {
        puts "targets: FAIL ($file is missing)"
        exit 1
    }
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
puts "targets: $level from $::env(CHECK_ODB)"

# Cell classes
set physical_only {TAPCELL* FILLER* DECAP*}
set cell_count 0
set slvt_count 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE_SPACER"} {
        set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[$master isBlock]} continue
    set physical 0
    foreach pattern $physical_only {
        if {[string match $pattern $name]} {
            set physical 1
        }
    }
    if {$physical} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_count
    }
}

# Vt mix
if {$cell_count == 0} {
    verdict slvt_share 0 "no standard cells"
} else {
    set share [expr {100.0 * $slvt_count / $cell_count}]
    verdict slvt_share [expr {$share <= 32.0}] \
        [format "%.1f%% SLVT (%d of %d cells), at most 32%%" $share $slvt_count $cell_count]
}

if {$level eq "reorder_part"} {
    # Utilization as report_design_area counts it, fill aside
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $used_area / $core_area}]
    verdict utilization [expr {$utilization >= 56.0}] \
        [format "%.1f%% (%.0f of %.0f um2), at least 56%%" $utilization $used_area $core_area]
} elseif {$level eq "scamper_top"} {
    # Die aspect
    set width [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$width / $height}]
    verdict die_aspect [expr {abs($aspect - 2.0) <= 0.02}] \
        [format "%.3f x %.3f um, %.3f to 1, 2 to 1 within 1%%" $width $height $aspect]

    # Partitions in a row on the north edge
    set parts {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] eq "reorder_part"} {
            lappend parts [$inst getName] $inst
        } else {
            lappend macros $inst
        }
    }
    set names [lsort [dict keys $parts]]
    if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
        verdict partition_row 0 "partitions found: $names"
        set parts {}
    } else {
        set bottoms {}
        set order_ok 1
        set previous ""
        foreach name $names {
            set box [[dict get $parts $name] getBBox]
            lappend bottoms [$box yMin]
            if {$previous ne "" && [$box xMin] < [$previous xMax]} {
                set order_ok 0
            }
            set previous $box
        }
        set row_bottom [lindex $bottoms 0]
        set row_top [[[dict get $parts u_part0] getBBox] yMax]
        set north_margin [um [expr {[$die yMax] - $row_top}]]
        set strip [um [expr {$row_bottom - [$die yMin]}]]
        set macro_above 0
        foreach inst $macros {
            if {[[$inst getBBox] yMax] > $row_bottom} {
                incr macro_above
            }
        }
        set row_ok [expr {[llength [lsort -unique $bottoms]] == 1 && $order_ok
                          && $north_margin < $strip && $macro_above == 0}]
        verdict partition_row $row_ok [format "u_part0 to u_part3 west to east, %s, %.2f um from the north edge, strip %.2f um, %d macros beside them" \
            [expr {[llength [lsort -unique $bottoms]] == 1 ? "one row" : "rows differ"}] $north_margin $strip $macro_above]

        # Channels, no wider than 10 um and with no cell in them
        set widths {}
        set crowded 0
        for {set index 0} {$index < 3} {incr index} {
            set west [[dict get $parts u_part$index] getBBox]
            set east [[dict get $parts u_part[expr {$index + 1}]] getBBox]
            lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin]
                    && [$box yMax] > $row_bottom && [$box yMin] < $row_top} {
                    incr crowded
                }
            }
        }
        set widest [tcl::mathfunc::max {*}$widths]
        verdict channels [expr {$widest <= 10.0 && $crowded == 0}] \
            [format "%s um, at most 10 um, %d cells in them" [join [lmap w $widths {format %.3f $w}] ", "] $crowded]
    }

    # Pin edges
    set wrong {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        foreach bpin [$bterm getBPins] {
            incr pins
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge none
            if {[$box yMax] >= [$die yMax]} {
                set edge north
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            }
            set within 1
            if {[regexp {^eng([0-3])_} $name -> engine]} {
                set want north
                if {[dict exists $parts u_part$engine]} {
                    set span [[dict get $parts u_part$engine] getBBox]
                    set within [expr {$x >= [$span xMin] && $x <= [$span xMax]}]
                }
            } elseif {[regexp {^(cmd|apb)_} $name]} {
                set want west
            } elseif {[regexp {^rast_} $name]} {
                set want east
            } elseif {[regexp {^(test_|clk$|rst_n$)} $name]} {
                set want south
            } else {
                set want "no rule"
            }
            if {$edge ne $want || !$within} {
                lappend wrong "$name ($edge[expr {$within ? {} : {, outside its partition}}])"
            }
        }
    }
    verdict pin_edges [expr {$pins > 0 && [llength $wrong] == 0}] \
        "$pins pins, [llength $wrong] misplaced [join [lrange $wrong 0 4] {, }]"
} else {
    verdict level 0 "unknown block $level"
}

# Clock skew and insertion delay at the registers, once the tree is built
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    verdict clock_tree -1 "no clock tree in [file tail $::env(CHECK_ODB)], skew and insertion not measured"
} else {
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    # The libraries' corner, slow unless the caller reads others
    set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
    if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
        set parasitics "extracted, [file tail $::env(CHECK_SPEF)]"
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    # Arrivals are read from the timing graph, which this builds
    sta::worst_slack_cmd max
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        # Flops, the register files' clock pins, and the partitions' clk
        # pins, which take the clock a whole partition tree ahead of its
        # registers. Clock gates are no sinks.
        set flops {}
        set macro_pins {}
        set partition_pins {}
        foreach pin [all_registers -clock_pins -clock $clock_name] {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL"} continue
            set arrival [expr {[$path arrival] * 1e12}]
            set cell_name [get_name [[$pin instance] cell]]
            if {[string match {[SD][DF]F*} $cell_name]} {
                lappend flops $arrival
            } elseif {$cell_name eq "fakeregfile_128x64"} {
                lappend macro_pins $arrival
            } elseif {$cell_name eq "reorder_part"} {
                lappend partition_pins $arrival
            }
        }
        if {[llength $flops] == 0} {
            verdict clock_$clock_name 0 "no scan flop reached"
            continue
        }
        set low [tcl::mathfunc::min {*}$flops]
        set high [tcl::mathfunc::max {*}$flops]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flops]] / [llength $flops]}]
        set figure [format "%d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %s corner, %s" \
            [llength $flops] $low $high $mean [expr {$high - $low}] $check_corner $parasitics]
        if {[llength $macro_pins]} {
            set early [tcl::mathfunc::min {*}$macro_pins]
            set late [tcl::mathfunc::max {*}$macro_pins]
            append figure [format ", %d macro clock pins at %.1f to %.1f ps (%+.1f to %+.1f against the mean)" \
                [llength $macro_pins] $early $late [expr {$early - $mean}] [expr {$late - $mean}]]
        }
        if {[llength $partition_pins]} {
            append figure [format ", %d partition clk pins at %.1f to %.1f ps" [llength $partition_pins] \
                [tcl::mathfunc::min {*}$partition_pins] [tcl::mathfunc::max {*}$partition_pins]]
        }
        puts [format "targets: %-22s %-8s %s" clock_$clock_name figure $figure]
    }
}

if {$failures > 0 || $unmeasured > 0} {
    puts "targets: $level, $failures failed, $unmeasured not run"
    exit 1
}
puts "targets: $level, all passed"
