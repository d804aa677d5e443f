# test_scan_en's arrival at every scan flop of both levels, flat, at one corner
# Usage: MEASURE_CORNER=slow MEASURE_LIBS="libs" MEASURE_SDC=sdc TOP_NETLIST=v PART_NETLIST=v TOP_SPEF=spef
#        PART_SPEF=spef MEASURE_OUT=tsv MEASURE_PATH=txt sta -exit scripts/measure_scan_enable.tcl

set tag "measure: scan enable"
proc stop {message} {
    puts "$::tag: FAIL ($message)"
    exit 1
}
foreach name {MEASURE_CORNER MEASURE_LIBS MEASURE_SDC TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF MEASURE_OUT MEASURE_PATH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $::env(MEASURE_SDC) \
        {*}$::env(MEASURE_LIBS)] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}
set corner $::env(MEASURE_CORNER)
set tag "measure: scan enable $corner"

foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design scamper_top
set parts [lmap cell [get_cells * -filter "ref_name == reorder_part"] {get_full_name $cell}]
if {![llength $parts]} {
    stop "no reorder_part instance in scamper_top"
}
read_spef $::env(TOP_SPEF)
foreach part $parts {
    read_spef -path $part $::env(PART_SPEF)
}

# The shift mode's SDC, for its derate and drivers. Its port budgets play
# no part here, so they count from the clock edge instead of the register
# mean, which saves the clock latency search.
proc edge_budget {clock} {
    return [list -clock $clock]
}
set file [open $::env(MEASURE_SDC)]
set text [read $file]
close $file
regsub -all {\[at_mean_arrival } $text {[edge_budget } text
set copy [file tempfile copy_name measure_[file tail $::env(MEASURE_SDC)]]
puts -nonewline $copy $text
close $copy
read_sdc $copy_name
file delete $copy_name

# The port is let go and given an input delay of 0, so that an arrival is the time from the port
set port [get_ports test_scan_en]
if {[llength $port] != 1} {
    stop "no test_scan_en port"
}
unset_case_analysis $port
set_input_delay 0 -clock clk $port
sta::worst_slack_cmd max

# Every flop with a scan enable. Its late and early arrival, each the worse
# of rise and fall, must come from the port.
set file [open $::env(MEASURE_OUT) w]
puts $file [join {flop level cell late_ps early_ps} \t]
set count 0
set other_sources {}
set worst ""
set worst_time ""
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    set pin [get_pins -quiet $name/SE]
    if {![llength $pin]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach {min_max pick} {max max min min} {
        set best ""
        foreach rise_fall {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
            if {$path eq "NULL"} continue
            if {[get_full_name [[$path start_path] pin]] ne "test_scan_en"} {
                lappend other_sources $name
                continue
            }
            set time [expr {[$path arrival] * 1e12}]
            if {$best eq "" || [tcl::mathfunc::$pick $time $best] == $time} {
                set best $time
            }
        }
        lappend times $best
    }
    lassign $times late early
    if {$late eq "" || $early eq ""} {
        stop "test_scan_en does not reach $name/SE"
    }
    if {$worst eq "" || $late > $worst_time} {
        set worst $pin
        set worst_time $late
    }
    set level [expr {[string match u_part* $name] ? "partition" : "top"}]
    puts $file [join [list [string map {\\ {}} $name] $level [get_name [$cell liberty_cell]] \
        [format %.3f $late] [format %.3f $early]] \t]
    incr count
}
close $file
if {$count == 0} {
    stop "no flop with an SE pin"
}
if {[llength $other_sources]} {
    stop "[llength [lsort -unique $other_sources]] SE pins have arrivals from elsewhere: [lrange [lsort -unique $other_sources] 0 4]"
}

# The latest flop's path, cell by cell
set path_ends [find_timing_paths -path_delay max -from $port -to $worst -unconstrained]
if {![llength $path_ends]} {
    stop "no path from test_scan_en to [get_full_name $worst]"
}
set file [open $::env(MEASURE_PATH) w]
puts $file [join {instance cell arrival_ps} \t]
set order {}
set output_of {}
foreach pin [lreverse [[[lindex $path_ends 0] path] pins]] {
    if {[get_property $pin is_port]} continue
    set instance [$pin instance]
    if {![dict exists $output_of $instance]} {
        lappend order $instance
    }
    dict set output_of $instance $pin
}
foreach instance $order {
    set pin [dict get $output_of $instance]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $file [join [list [string map {\\ {}} [get_full_name $instance]] [get_name [$instance cell]] \
        [format %.2f $arrival]] \t]
}
close $file
puts [format "%s: %d flops, latest %.1f ps at %s" $tag $count $worst_time [get_full_name $worst]]
puts "$tag: done"
