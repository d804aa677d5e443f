# The top's Liberty model against flat timing of the same netlist, at one corner
# Usage: COMPARE_STEP=flat|model COMPARE_CORNER=slow|fast COMPARE_TSV=file COMPARE_LIBS="cell libs"
#        TOP_NETLIST=v  flat: PART_NETLIST=v TOP_SPEF=spef PART_SPEF=spef  model: MODEL_LIB=lib MODEL_MIN_LIB=lib
#        sta -exit scripts/liberty_vs_flat.tcl

set step $::env(COMPARE_STEP)
set tag "liberty-vs-flat: $::env(COMPARE_CORNER) $step"
proc stop {message} {
    puts "$::tag: FAIL ($message)"
    exit 1
}
set inputs [list $::env(TOP_NETLIST) {*}$::env(COMPARE_LIBS)]
if {$step eq "flat"} {
    lappend inputs $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF)
} else {
    lappend inputs $::env(MODEL_LIB) $::env(MODEL_MIN_LIB) $::env(COMPARE_TSV)
}
foreach file $inputs {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}

# Design: both netlists with their parasitics, or the model in a shell with the
# top's ports, written from the header of the top's netlist. The model is the
# late one for setup and the early one for hold.
if {$step eq "flat"} {
    read_verilog $::env(PART_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design scamper_top
    read_spef $::env(TOP_SPEF)
    foreach part {u_part0 u_part1 u_part2 u_part3} {
        read_spef -path $part $::env(PART_SPEF)
    }
} else {
    read_liberty -max $::env(MODEL_LIB)
    read_liberty -min $::env(MODEL_MIN_LIB)
    set file [open $::env(TOP_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        }
    }
    close $file
    if {![llength $names]} {
        stop "no port declarations in $::env(TOP_NETLIST)"
    }
    set shell [file tempfile shell_name model_shell.v]
    puts $shell "module scamper_top_model ([join $names {, }]);"
    puts $shell [join $declarations \n]
    puts $shell "  scamper_top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $shell_name
    file delete $shell_name
    link_design scamper_top_model
}

# The same plain constraints in both: the clocks, a BUFx4 on every input,
# 10 fF on every output, and every port at the clock edge of its domain. No
# derate, uncertainty or case analysis, since the model has none. A port's
# slack is then the time its paths leave inside the block.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_groups -asynchronous -group clk -group apb_pclk
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set clock_ports [get_ports {clk apb_pclk}]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* test_scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr test_scan_out[16]}]
set core_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0 && [lsearch -exact $apb_inputs $port] < 0} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {[lsearch -exact $apb_outputs $port] < 0} {
        lappend core_outputs $port
    }
}
set_input_delay 0 -clock clk $core_inputs
set_input_delay 0 -clock apb_pclk $apb_inputs
set_output_delay 0 -clock clk $core_outputs
set_output_delay 0 -clock apb_pclk $apb_outputs

# Worst setup and hold slack of each port's paths
set slacks [dict create]
foreach port [concat $core_inputs $apb_inputs $core_outputs $apb_outputs] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e9 || abs($hold) > 1e9} continue
    dict set slacks [get_full_name $port] [list $setup $hold]
}
puts [format "%s: %d ports with timed paths" $tag [dict size $slacks]]
if {![dict size $slacks]} {
    stop "no port has a timed path"
}

if {$step eq "flat"} {
    set file [open $::env(COMPARE_TSV) w]
    dict for {name values} $slacks {
        puts $file [join [list $name {*}$values] \t]
    }
    close $file
    puts "$tag: written $::env(COMPARE_TSV)"
    exit 0
}

# Model against flat, port by port. A port timed in one and not the other
# counts as a miss, since the model then lacks or invents an arc.
set flat [dict create]
set file [open $::env(COMPARE_TSV)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name setup hold
    dict set flat $name [list $setup $hold]
}
close $file
set tolerance 20.0
set worst [dict create setup {0 ""} hold {0 ""}]
set unmatched {}
foreach name [lsort -unique [concat [dict keys $flat] [dict keys $slacks]]] {
    if {![dict exists $flat $name] || ![dict exists $slacks $name]} {
        lappend unmatched $name
        continue
    }
    foreach index {0 1} kind {setup hold} {
        set difference [expr {[lindex [dict get $slacks $name] $index] - [lindex [dict get $flat $name] $index]}]
        if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $difference $name]
        }
    }
}
set failed 0
foreach kind {setup hold} {
    lassign [dict get $worst $kind] difference name
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s: %s slack, model minus flat, worst %+.1f ps at %s (at most %.0f): %s" $tag $kind \
        $difference $name $tolerance $verdict]
}
if {[llength $unmatched]} {
    set failed 1
    puts [format "%s: %d ports timed in only one of the two, first %s: FAIL" $tag [llength $unmatched] [lindex $unmatched 0]]
}
puts "$tag: [expr {$failed ? {FAIL} : {pass}}]"
exit $failed
