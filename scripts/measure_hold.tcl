# Hold buffers of one level, each with the class of its worst hold path at the fast corner
# Usage: MEASURE_LEVEL=top|part MEASURE_ODB=odb MEASURE_SPEF=spef MEASURE_LIBS="libs" MEASURE_SDC="files"
#        MEASURE_OUT=tsv [MEASURE_LOOP_OUT=txt] openroad -exit scripts/measure_hold.tcl

set tag "measure: hold $::env(MEASURE_LEVEL)"
proc stop {message} {
    puts "$::tag: FAIL ($message)"
    exit 1
}
foreach name {MEASURE_LEVEL MEASURE_ODB MEASURE_SPEF MEASURE_LIBS MEASURE_SDC MEASURE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [list $::env(MEASURE_ODB) $::env(MEASURE_SPEF) {*}$::env(MEASURE_LIBS) {*}$::env(MEASURE_SDC)] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}
set level $::env(MEASURE_LEVEL)
if {$level ni {top part}} {
    stop "unknown level $level"
}

# The fast corner, with the level's functional constraints read as sign-off
# reads them. The test pins are let go, as in the flow's repair, because
# hold repair also buffered the scan and scan-enable paths that their case
# analysis turns off.
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set design [$block getName]
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports -quiet {test_mode test_scan_en test_bist_mode bist_mode}]
sta::worst_slack_cmd min

# Resizer names each buffer that hold repair inserts holdN
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
if {![llength $buffers]} {
    stop "no hold buffers (instances named holdN) in $::env(MEASURE_ODB)"
}
set buffers [lsort -dictionary $buffers]
set buffer_of {}
set pins_of {}
foreach name $buffers {
    set input [get_pins -quiet $name/* -filter "direction == input"]
    set output [get_pins -quiet $name/* -filter "direction == output"]
    if {[llength $input] != 1 || [llength $output] != 1} {
        stop "$name is not a buffer with one input and one output"
    }
    dict set buffer_of $output $name
    dict set pins_of $name [list $input $output]
}
puts "$tag: [llength $buffers] hold buffers in $design"

# Names as the database spells them, without the timer's escapes
proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Hand-off loop registers, as the top's flow finds them. Only the procedure
# is taken from its corner set-up, which would read both corners' views.
proc source_proc {file_name name} {
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    set start [lsearch -regexp $lines "^proc $name "]
    if {$start < 0} {
        stop "$file_name defines no $name"
    }
    set text ""
    foreach line [lrange $lines $start end] {
        append text $line \n
        if {[info complete $text]} break
    }
    uplevel #0 $text
}
set loop {}
if {$level eq "top"} {
    source_proc flow/top/corners.tcl loop_registers
    set loop [loop_registers]
    if {[info exists ::env(MEASURE_LOOP_OUT)] && $::env(MEASURE_LOOP_OUT) ne ""} {
        set file [open $::env(MEASURE_LOOP_OUT) w]
        foreach name [lsort -dictionary [dict keys $loop]] {
            puts $file "[string map {\\ {}} $name]\t[plain [lindex [dict get $loop $name] 1]]"
        }
        close $file
    }
    puts "$tag: [dict size $loop] hand-off loop registers"
}

# Path ends
proc port_base {name} {
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}
proc module_of {name} {
    if {[regexp {^(u_[^./]+)[./]} $name -> module]} {
        return $module
    }
    return $::design
}
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_name [[$pin instance] cell]]
    if {$cell eq "reorder_part"} {
        return partition
    } elseif {[string match fakeregfile* $cell]} {
        return macro
    }
    return register
}

# The data startpoint: the register clock pin where the launch clock path
# ends, or the first pin that is no clock pin
proc path_start {path} {
    set pins [lreverse [$path pins]]
    foreach pin $pins {
        if {[get_property $pin is_register_clock] || ![sta::is_clock $pin]} {
            set next [lindex $pins [expr {[lsearch -exact $pins $pin] + 1}]]
            return [list $pin $next]
        }
    }
    return {}
}

proc path_clock {path_end} {
    set start [[[$path_end path] start_path] tag]
    set launch [lindex $start 3]
    set capture [$path_end target_clk]
    return [list $launch [expr {$capture eq "NULL" ? "" : [get_name $capture]}]]
}

proc describe {pin kind} {
    set name [get_full_name $pin]
    switch $kind {
        port { return "port [port_base $name]" }
        partition { return "partition pin [port_base [lindex [split $name /] end]]" }
        macro { return "[module_of $name] FIFO macro" }
        default { return "[module_of [get_full_name [$pin instance]]] register" }
    }
}

# Class of one path, first rule that matches
proc top_class {start through end clocks} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    set through_name [expr {$through eq "" ? "" : [get_full_name $through]}]
    set end_pin [lindex [split $end_name /] end]
    set through_pin [lindex [split $through_name /] end]
    if {($start_kind eq "port" && [string match test_* $start_name])
        || ($end_kind eq "port" && [string match test_* $end_name])
        || ($end_kind eq "register" && $end_pin eq "SI")
        || ($end_kind eq "partition" && [string match test_* $end_pin])
        || ($start_kind eq "partition" && [string match test_* $through_pin])} {
        return [list test "[describe $start $start_kind] to [describe $end $end_kind]"]
    }
    if {($start_kind eq "port" && [string match apb_* $start_name])
        || ($end_kind eq "port" && [string match apb_* $end_name])
        || "apb_pclk" in $clocks} {
        return [list apb "[describe $start $start_kind] to [describe $end $end_kind]"]
    }
    if {$start_kind eq "port" && [string match cmd_* $start_name]} {
        return [list command "[describe $start $start_kind] to [describe $end $end_kind]"]
    }
    if {$start_kind eq "port" && [string match eng* $start_name] && $end_kind eq "partition"} {
        return [list engine_link "[port_base $start_name] to [describe $end $end_kind]"]
    }
    if {$end_kind eq "register" && [dict exists $::loop [get_full_name [$end instance]]]} {
        return [list loop "[describe $start $start_kind] to [get_full_name [$end instance]]"]
    }
    if {$start_kind eq "partition" && $end_kind in {register macro}} {
        return [list partition_to_top "partition pin [port_base $through_pin] to [describe $end $end_kind]"]
    }
    if {$start_kind in {register macro} && $end_kind eq "partition"} {
        return [list top_to_partition "[describe $start $start_kind] to [describe $end $end_kind]"]
    }
    if {$start_kind in {register macro} && $end_kind in {register macro}} {
        return [list register "[describe $start $start_kind] to [describe $end $end_kind]"]
    }
    return [list other "[describe $start $start_kind] to [describe $end $end_kind]"]
}

proc part_class {start through end clocks} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    set end_pin [lindex [split $end_name /] end]
    set text "[describe $start $start_kind] to [describe $end $end_kind]"
    if {($start_kind eq "port" && [regexp {^(test_|bist_)} $start_name])
        || ($end_kind eq "port" && [regexp {^(test_|bist_)} $end_name])
        || ($end_kind eq "register" && $end_pin eq "SI")} {
        return [list test $text]
    }
    if {$start_kind eq "port" && [string match eng_* $start_name]} {
        return [list engine_input $text]
    }
    if {$start_kind eq "port"} {
        return [list top_input $text]
    }
    if {$end_kind eq "port"} {
        return [list output $text]
    }
    if {$start_kind eq "macro" || $end_kind eq "macro"} {
        return [list register_file $text]
    }
    if {$start_kind eq "register" && $end_kind eq "register"} {
        return [list register $text]
    }
    return [list other $text]
}

proc classify {path_end} {
    set path [$path_end path]
    set ends [path_start $path]
    if {![llength $ends]} {
        return {}
    }
    lassign $ends start through
    return [${::level}_class $start $through [$path_end pin] [path_clock $path_end]]
}

# Worst hold path of every endpoint behind a hold buffer. A buffer takes the
# class of the tightest of these paths through it, where that path is its
# own worst (its pin slack). Any other buffer is timed through itself.
set outputs [dict keys $buffer_of]
set endpoints [get_fanout -from $outputs -endpoints_only]
if {![llength $endpoints]} {
    stop "the hold buffers reach no endpoint"
}
set path_ends [find_timing_paths -path_delay min -to $endpoints \
    -group_path_count 1000000 -endpoint_path_count 1]
puts "$tag: [llength $endpoints] endpoints behind the buffers, [llength $path_ends] worst hold paths"
set best {}
set classes_seen {}
foreach path_end $path_ends {
    set slack [$path_end slack]
    set covered {}
    foreach pin [[$path_end path] pins] {
        if {[dict exists $buffer_of $pin]} {
            lappend covered [dict get $buffer_of $pin]
        }
    }
    if {![llength $covered]} continue
    set class [classify $path_end]
    if {![llength $class]} continue
    foreach name $covered {
        dict set classes_seen $name [lindex $class 0] 1
        if {![dict exists $best $name] || $slack < [lindex [dict get $best $name] 0]} {
            dict set best $name [list $slack $class [plain [$path_end pin]]]
        }
    }
}

set file [open $::env(MEASURE_OUT) w]
puts $file [join {buffer cell delay_ps class detail slack_ps basis endpoint} \t]
set fallback 0
set unclassified {}
set scene [sta::cmd_scene]
foreach name $buffers {
    lassign [dict get $pins_of $name] input output
    set pin_slack [get_property $output slack_min]
    set row {}
    if {[dict exists $best $name]} {
        lassign [dict get $best $name] slack class endpoint
        if {[string is double -strict $pin_slack] && abs($slack * 1e12 - $pin_slack) < 0.05} {
            set row [list $slack $class "worst" $endpoint]
        }
    }
    if {![llength $row]} {
        incr fallback
        foreach {flags basis} {{} through {-unconstrained} unconstrained} {
            set found [find_timing_paths -path_delay min -through $output {*}$flags]
            if {[llength $found]} {
                set class [classify [lindex $found 0]]
                if {[llength $class]} {
                    set slack [[lindex $found 0] slack]
                    set row [list $slack $class $basis [plain [[lindex $found 0] pin]]]
                    break
                }
            }
        }
    }

    # Early arc delay before derating, the mean of rise and fall
    set edge [get_timing_edges -from $input -to $output]
    set delays [lmap arc [$edge timing_arcs] {$edge arc_delay $arc $scene min}]
    if {![llength $delays]} {
        stop "$name has no arc from input to output"
    }
    set delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays] * 1e12}]
    set cell [[[$block findInst $name] getMaster] getName]
    if {![llength $row]} {
        lappend unclassified $name
        puts $file [join [list $name $cell [format %.2f $delay] unclassified "no hold path through it" - - -] \t]
        continue
    }
    lassign $row slack class basis endpoint
    set slack_text [expr {$basis eq "unconstrained" ? "-" : [format %.2f [expr {$slack * 1e12}]]}]
    puts $file [join [list $name $cell [format %.2f $delay] {*}$class $slack_text $basis $endpoint] \t]
}
close $file

set mixed 0
dict for {name seen} $classes_seen {
    if {[dict size $seen] > 1} {
        incr mixed
    }
}
puts "$tag: $fallback buffers timed through themselves, $mixed on worst paths of more than one class"
puts "$tag: [llength $unclassified] unclassified [join [lrange $unclassified 0 9] { }]"
puts "$tag: done"
