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
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC) {*}$::env(CHECK_LIBS) {*}$spef] {
    if {![file exists $file]} {
        puts "targets: FAIL ($file is missing)"
        exit 1
    }
}

# The corner must be the one that the libraries are named for
set check_corner [expr {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" ? $::env(CHECK_CORNER) : "slow"}]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $check_corner]} {
    puts "targets: FAIL (corner $check_corner is none of [join [dict keys $corner_tags] {, }])"
    exit 1
}
foreach lib $::env(CHECK_LIBS) {
    set tail [file tail $lib]
    if {([regexp {_(SS|TT|FF)_} $tail -> tag] && $tag ne [dict get $corner_tags $check_corner])
        || ([regexp {^reorder_part_([a-z]+)\.lib$} $tail -> view] && $view ne $check_corner)} {
        puts "targets: FAIL ($tail is not a $check_corner corner library)"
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
        if {[llength [$bterm getBPins]] == 0} {
            lappend wrong "$name (no pin)"
        }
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
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "extracted, [file tail $spef]"
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    # Arrivals are read from the timing graph, which this builds
    sta::worst_slack_cmd max
    proc clock_arrival {pin} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            return ""
        }
        return [expr {[$path arrival] * 1e12}]
    }

    # Clock sinks. Every input on a clock net is a buffer or inverter of the
    # tree, or a sink of one class. The partitions' clk pins take the clock a
    # whole partition tree ahead of their registers, and the clock gates ahead
    # of theirs, so both are kept apart from the flops.
    set register_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
    }
    set stray_registers $register_pins
    set tree_cells {}
    set sinks {}
    set class_counts {}
    set flop_arrivals {}
    set register_files {}
    set unclassified {}
    set unreached {}
    foreach net [sta::find_all_clk_nets] {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend unclassified "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell_name [$master getName]
            set port [[$iterm getMTerm] getName]
            set pin [sta::find_pin [$inst getName]/$port]
            if {$pin eq "NULL"} {
                lappend unclassified "[$inst getName]/$port ($cell_name, not in the timing graph)"
                continue
            }
            set pin_name [get_full_name $pin]
            dict unset stray_registers $pin_name
            set class ""
            if {$cell_name eq "reorder_part" && $port eq "clk"} {
                set class partition
            } elseif {$cell_name eq "fakeregfile_128x64" && $port in {rclk wclk}} {
                set class $port
            } elseif {[string match ICG* $cell_name] && $port eq "CLK"} {
                set class gate
            } elseif {[dict exists $register_pins $pin_name]} {
                set class flop
            } else {
                if {![dict exists $tree_cells $cell_name]} {
                    set lib_cell [get_property [$pin instance] liberty_cell]
                    dict set tree_cells $cell_name [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
                }
                if {[dict get $tree_cells $cell_name]} continue
            }
            if {$class eq ""} {
                lappend unclassified "$pin_name ($cell_name)"
                continue
            }
            set arrival [clock_arrival $pin]
            set clocks [get_property $pin clocks]
            if {$arrival eq "" || [llength $clocks] == 0} {
                lappend unreached "$pin_name ($cell_name)"
                continue
            }
            dict incr class_counts $class
            foreach clock $clocks {
                dict lappend sinks "[get_name $clock] $class" $arrival
            }
            if {$class eq "flop"} {
                dict set flop_arrivals [get_full_name [$pin instance]] $arrival
            } elseif {$class eq "rclk"} {
                dict set register_files [get_full_name [$pin instance]] [list [$pin instance] $arrival]
            }
        }
    }
    proc class_count {class} {
        return [expr {[dict exists $::class_counts $class] ? [dict get $::class_counts $class] : 0}]
    }
    set strays [dict keys $stray_registers]
    set figure [format "%d flops, %d rclk and %d wclk register-file pins, %d clock gates, %d partition clk pins" \
        [class_count flop] [class_count rclk] [class_count wclk] [class_count gate] [class_count partition]]
    foreach {list words} [list $unclassified unclassified $unreached "without a clock arrival" $strays unclocked] {
        if {[llength $list]} {
            append figure ", [llength $list] $words: [join [lrange $list 0 4] {, }]"
        }
    }
    verdict clock_sinks [expr {[llength $unclassified] + [llength $unreached] + [llength $strays] == 0}] $figure

    # Insertion and skew of each clock
    proc sink_arrivals {clock class} {
        set key "$clock $class"
        return [expr {[dict exists $::sinks $key] ? [dict get $::sinks $key] : {}}]
    }
    proc mean {values} {
        return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    }
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set flops [sink_arrivals $clock_name flop]
        if {[llength $flops] == 0} {
            verdict clock_$clock_name 0 "no flop reached"
            continue
        }
        set low [tcl::mathfunc::min {*}$flops]
        set high [tcl::mathfunc::max {*}$flops]
        set flop_mean [mean $flops]
        set figure [format "%d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %s corner, %s" \
            [llength $flops] $low $high $flop_mean [expr {$high - $low}] $check_corner $parasitics]
        set macro_pins [sink_arrivals $clock_name rclk]
        if {[llength $macro_pins]} {
            set early [tcl::mathfunc::min {*}$macro_pins]
            set late [tcl::mathfunc::max {*}$macro_pins]
            append figure [format ", %d macro rclk pins at %.1f to %.1f ps (%+.1f to %+.1f against the mean)" \
                [llength $macro_pins] $early $late [expr {$early - $flop_mean}] [expr {$late - $flop_mean}]]
        }
        set write_pins [sink_arrivals $clock_name wclk]
        if {[llength $write_pins]} {
            append figure [format ", %d wclk pins at %.1f to %.1f ps" [llength $write_pins] \
                [tcl::mathfunc::min {*}$write_pins] [tcl::mathfunc::max {*}$write_pins]]
        }
        foreach {class words} {partition "partition clk pins" gate "clock gates"} {
            set pins [sink_arrivals $clock_name $class]
            if {[llength $pins]} {
                append figure [format ", %d %s at %.1f to %.1f ps" [llength $pins] $words \
                    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
            }
        }
        puts [format "targets: %-22s %-8s %s" clock_$clock_name figure $figure]
    }

    # Register files against their own registers: those whose paths end at
    # the read address and enable, those at the write address, enable and
    # data, and those that capture the read data. A register in two groups
    # (bist_mode) counts in each.
    proc worst_slack {args} {
        set worst ""
        foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }
    set offsets {}
    foreach macro_name [lsort [dict keys $register_files]] {
        lassign [dict get $register_files $macro_name] macro macro_arrival
        set pins {read {} write {} data {}}
        set own_pins {}
        foreach pin [get_pins -of_objects $macro] {
            dict set own_pins [get_full_name $pin] 1
            switch -glob [get_property $pin lib_pin_name] {
                raddr_in* - ren_in { dict lappend pins read $pin }
                waddr_in* - wen_in - wdata_in* - wmask_in* { dict lappend pins write $pin }
                rdata_out* { dict lappend pins data $pin }
            }
        }
        set groups {}
        set others {}
        foreach group {read write data} {
            if {$group eq "data"} {
                set ends [get_fanout -from [dict get $pins data] -flat -endpoints_only -trace_arcs enabled]
            } else {
                set ends [get_fanin -to [dict get $pins $group] -flat -startpoints_only -trace_arcs enabled]
            }
            set found {}
            foreach end $ends {
                set end_name [get_full_name $end]
                # A tied pin is its own start point
                if {[dict exists $own_pins $end_name]} continue
                set instance [expr {[get_property $end is_port] ? "" : [get_full_name [$end instance]]}]
                if {[dict exists $flop_arrivals $instance]} {
                    dict set found $instance [dict get $flop_arrivals $instance]
                } else {
                    dict set others $end_name 1
                }
            }
            dict set groups $group [dict values $found]
        }
        set missing {}
        foreach {group words} {read "read address and enable" write "write address, enable and data" data "read data"} {
            if {[llength [dict get $groups $group]] == 0} {
                lappend missing $words
            }
        }
        set inputs [concat [dict get $pins read] [dict get $pins write]]
        set input_setup [worst_slack -to $inputs -path_delay max]
        set input_hold [worst_slack -to $inputs -path_delay min]
        set read_setup [worst_slack -from [dict get $pins data] -path_delay max]
        set read_hold [worst_slack -from [dict get $pins data] -path_delay min]
        if {[llength $missing]} {
            verdict macro_clock 0 "$macro_name: no register at its [join $missing { or }]"
            continue
        }
        if {"" in [list $input_setup $input_hold $read_setup $read_hold]} {
            verdict macro_clock 0 "$macro_name: a timed path to its inputs or from its read data is missing"
            continue
        }
        set arrivals [concat {*}[dict values $groups]]
        set offset [expr {$macro_arrival - [mean $arrivals]}]
        lappend offsets $offset
        set figure [format "%s rclk %.1f ps, %+.1f against the mean of its %d registers (%d read address and enable, %d write side, %d read data) at %.1f to %.1f ps, setup %+.1f and hold %+.1f ps at its inputs, %+.1f and %+.1f ps from its read data" \
            $macro_name $macro_arrival $offset [llength $arrivals] [llength [dict get $groups read]] \
            [llength [dict get $groups write]] [llength [dict get $groups data]] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            $input_setup $input_hold $read_setup $read_hold]
        if {[dict size $others]} {
            append figure [format ", and %d %s not at a flop: %s" [dict size $others] \
                [expr {[dict size $others] == 1 ? "start or end point" : "start or end points"}] \
                [join [lrange [dict keys $others] 0 4] {, }]]
        }
        puts [format "targets: %-22s %-8s %s" macro_clock figure $figure]
    }
    if {[dict size $register_files] == 0} {
        verdict macro_clocks 0 "no register file clock pin reached in $level"
    } elseif {[llength $offsets]} {
        puts [format "targets: %-22s %-8s %s" macro_clocks figure \
            [format "%d of %d register files at %+.1f to %+.1f ps against their own registers, %s corner, where the plan hangs them about 30 ps early (design review R9)" \
                [llength $offsets] [dict size $register_files] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $check_corner]]
    }
}

if {$failures > 0 || $unmeasured > 0} {
    puts "targets: $level, $failures failed, $unmeasured not run"
    exit 1
}
puts "targets: $level, all passed"
