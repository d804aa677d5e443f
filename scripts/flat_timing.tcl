# Flat timing of scamper_top with its four partitions, one mode at one corner
# Usage: FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="libs" FLAT_SDC="files" TOP_NETLIST=v PART_NETLIST=v
#        [TOP_SPEF=spef PART_SPEF=spef] [FLAT_PROPAGATED=1] sta -exit scripts/flat_timing.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag "flat-timing: $mode $corner"
proc stop {message} {
    puts "$::tag: FAIL ($message)"
    exit 1
}
foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) {*}$::env(FLAT_LIBS) {*}$::env(FLAT_SDC)] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design scamper_top

# Parasitics, each partition's under its instance
set parts {u_part0 u_part1 u_part2 u_part3}
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set part_spef [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : ""}]
if {$top_spef ne "" && $part_spef ne ""} {
    foreach file [list $top_spef $part_spef] {
        if {![file exists $file]} {
            stop "$file is missing"
        }
    }
    read_spef $top_spef
    foreach part $parts {
        read_spef -path $part $part_spef
    }
    set parasitics "extracted ([file tail $top_spef], [file tail $part_spef] under each partition)"
} elseif {$top_spef eq "" && $part_spef eq ""} {
    set parasitics "none, pin loads only (no SPEF yet), so these figures are estimates"
} else {
    stop "one level has a SPEF and the other has none"
}

# The SDC counts port budgets from the mean register arrival once the tree is
# built. In the top's sign-off each partition is one cell, so that mean is
# taken over the top's own registers. Here the partitions' registers would
# join it and move it about 80 ps later at the slow corner, and every input
# budget with it, so at_mean_arrival is read as top_mean_arrival below, which
# leaves them out.
set propagated [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)}]
if {$propagated} {
    set ::clock_tree_built 1
}
proc top_mean_arrival {clock} {
    if {!$::propagated} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies $clock]} {
        stop "no register latency for $clock"
    }
    set pins {}
    dict for {pin corners} [dict get $latencies $clock] {
        if {![string match u_part* [get_full_name $pin]]} {
            dict set pins $pin [lindex [dict values $corners] 0]
        }
    }
    if {![dict size $pins]} {
        stop "no top register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set nearest ""
    dict for {pin time} $pins {
        if {$nearest eq "" || abs($time - $mean) < abs([dict get $pins $nearest] - $mean)} {
            set nearest $pin
        }
    }
    puts [format "%s: %s port budgets count from %s, %.1f ps, the mean of %d top registers" $::tag $clock \
        [get_full_name $nearest] [expr {[dict get $pins $nearest] * 1e12}] [dict size $pins]]
    return [list -clock $clock -reference_pin $nearest]
}
foreach sdc $::env(FLAT_SDC) {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text] == 0} {
        read_sdc $sdc
        continue
    }
    set copy [file tempfile copy_name flat_[file tail $sdc]]
    puts -nonewline $copy $text
    close $copy
    read_sdc $copy_name
    file delete $copy_name
}
if {$propagated} {
    set_propagated_clock [all_clocks]
    set clocks "propagated"
} else {
    set clocks "ideal (no clock tree at both levels yet)"
}
puts "$tag: netlists $::env(TOP_NETLIST) and $::env(PART_NETLIST)"
puts "$tag: parasitics $parasitics"
puts "$tag: clocks $clocks"
if {$top_spef ne ""} {
    report_parasitic_annotation
}

# Whole design
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps" $tag [expr {$setup * 1e12}] [expr {$setup_tns * 1e12}]]
puts [format "%s: hold WNS %.1f ps, TNS %.1f ps" $tag [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]

# Worst paths overall, then register to register across the partition boundary
foreach delay {max min} {
    report_checks -path_delay $delay -fields {fanout cap slew} -digits 1
}
set boundary [get_pins -of_objects [get_cells $parts]]
set registers [all_registers]
puts "$tag: [llength $boundary] partition pins"
foreach {delay label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -from $registers -through $boundary -to $registers]
    if {[llength $ends] == 0} {
        stop "no $label path from register to register crosses the partition boundary"
    }
    puts [format "%s: worst %s from register to register across the boundary %.1f ps" $tag $label \
        [expr {[[lindex $ends 0] slack] * 1e12}]]
    report_checks -path_delay $delay -from $registers -through $boundary -to $registers -group_path_count 3 \
        -fields {fanout cap slew} -digits 1
}

# Insertion delay at the registers of each level
if {$propagated} {
    sta::worst_slack_cmd max
    foreach clock [all_clocks] {
        set arrivals [dict create top {} parts {}]
        foreach pin [all_registers -clock_pins -clock [get_name $clock]] {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL"} continue
            set level [expr {[string match u_part* [get_full_name $pin]] ? "parts" : "top"}]
            dict lappend arrivals $level [expr {[$path arrival] * 1e12}]
        }
        dict for {level values} $arrivals {
            if {[llength $values]} {
                puts [format "%s: %s insertion at the %s registers %.1f to %.1f ps (%d pins)" $tag [get_name $clock] \
                    $level [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
            }
        }
    }
}

# Scan enable. Sign-off holds test_scan_en constant in every mode, so the
# time its change takes to reach the scan flops is measured here, for the
# integration notes: in shift mode it is let go and given an input delay of
# 0 on clk, so that an arrival is the delay from the port, and its latest
# and earliest arrival at the registers of each clock, partitions' included,
# are reported. The hold check from clk to apb_pclk is a false path, so the
# earliest arrival at the apb_pclk registers is read from the unconstrained
# paths. This comes after the figures above, which it does not change.
if {$mode eq "shift"} {
    set port [get_ports test_scan_en]
    if {[llength $port] != 1} {
        stop "no test_scan_en port"
    }
    unset_case_analysis $port
    set_input_delay 0 -clock clk $port
    foreach clock {clk apb_pclk} {
        set ends [all_registers -edge_triggered -data_pins -clock $clock]
        foreach {delay label} {max latest min earliest} {
            set paths [find_timing_paths -path_delay $delay -from $port -to $ends -group_path_count 1]
            if {[llength $paths] == 0} {
                set paths [find_timing_paths -path_delay $delay -from $port -to $ends -group_path_count 1 -unconstrained]
            }
            if {[llength $paths] == 0} {
                stop "no path from test_scan_en to the $clock registers"
            }
            set path [lindex $paths 0]
            puts [format "%s: test_scan_en %s arrival at the %s registers %.1f ps from the port, at %s" $tag $label \
                $clock [expr {[$path data_arrival_time] * 1e12}] [get_full_name [$path pin]]]
        }
    }
    report_checks -path_delay max -from $port -to [all_registers -edge_triggered -data_pins -clock clk] \
        -fields {fanout cap slew} -digits 1
}

if {$setup < 0 || $hold < 0} {
    puts "$tag: FAIL"
    exit 1
}
puts "$tag: pass"
