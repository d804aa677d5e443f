# Late clock arrival at every register clock pin of one level at one corner
# Usage: MEASURE_ODB=odb MEASURE_SPEF=spef MEASURE_LIBS="libs" MEASURE_SDC=sdc MEASURE_CORNER=name MEASURE_OUT=tsv
#        [MEASURE_LOOP=txt] openroad -exit scripts/measure_arrivals.tcl

set tag "measure: arrivals"
proc stop {message} {
    puts "$::tag: FAIL ($message)"
    exit 1
}
foreach name {MEASURE_ODB MEASURE_SPEF MEASURE_LIBS MEASURE_SDC MEASURE_CORNER MEASURE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set loop_file [expr {[info exists ::env(MEASURE_LOOP)] ? $::env(MEASURE_LOOP) : ""}]
foreach file [list $::env(MEASURE_ODB) $::env(MEASURE_SPEF) $::env(MEASURE_SDC) {*}$::env(MEASURE_LIBS) {*}$loop_file] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}
set corner $::env(MEASURE_CORNER)
set tag "measure: arrivals $corner"

# As scripts/check_targets.tcl reads them: the corner's libraries, the
# functional SDC with its derate, propagated clocks and the extracted SPEF
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_ODB)
set design [[ord::get_db_block] getName]
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MEASURE_SPEF)
sta::worst_slack_cmd max

# Hand-off loop registers, as the hold session found them
set loop {}
if {$loop_file ne ""} {
    set file [open $loop_file]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength [split $line \t]] != 2} {
            stop "$loop_file: unparsed line '$line'"
        }
        dict set loop [lindex [split $line \t] 0] 1
    }
    close $file
    if {![dict size $loop]} {
        stop "$loop_file lists no register"
    }
}

# Register clock pins by kind, as check_targets.tcl sorts them
set file [open $::env(MEASURE_OUT) w]
puts $file [join {pin cell clock kind arrival_ps} \t]
set count 0
set loop_found 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        set cell_name [get_name [[$pin instance] cell]]
        set instance [string map {\\ {}} [get_full_name [$pin instance]]]
        if {[string match {[SD][DF]F*} $cell_name]} {
            set kind [expr {[dict exists $loop $instance] ? "loop" : "flop"}]
            if {$kind eq "loop"} {
                incr loop_found
            }
        } elseif {[string match fakeregfile* $cell_name]} {
            set kind macro
        } elseif {$cell_name eq "reorder_part"} {
            set kind partition
        } else {
            set kind other
        }
        puts $file [join [list [string map {\\ {}} [get_full_name $pin]] $cell_name $clock_name $kind \
            [format %.3f [expr {[$path arrival] * 1e12}]]] \t]
        incr count
    }
}
close $file
if {$count == 0} {
    stop "no register clock pin in $design"
}
if {$loop_found != [dict size $loop]} {
    stop "$loop_found of the [dict size $loop] loop registers found among the flops"
}
puts "$tag: $design, $count register clock pins, $loop_found loop registers"
puts "$tag: done"
