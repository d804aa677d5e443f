# Worst hold path into a register-file input pin at the fast corner, in full
# Usage: MEASURE_ODB=odb MEASURE_SPEF=spef MEASURE_LIBS="libs" MEASURE_SDC="files" openroad -exit scripts/measure_macro_hold.tcl

proc stop {message} {
    puts "measure: macro hold FAIL ($message)"
    exit 1
}
foreach name {MEASURE_ODB MEASURE_SPEF MEASURE_LIBS MEASURE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [list $::env(MEASURE_ODB) $::env(MEASURE_SPEF) {*}$::env(MEASURE_LIBS) {*}$::env(MEASURE_SDC)] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_ODB)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Data, address and enable pins of every register file
set macros [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"]
if {![llength $macros]} {
    stop "no fakeregfile_128x64 in $::env(MEASURE_ODB)"
}
set worst_slack ""
set worst_pin ""
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set paths [find_timing_paths -path_delay min -to $pin]
        if {![llength $paths]} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$worst_pin eq ""} {
    stop "no timed input pin on [llength $macros] register files"
}

puts [format "measure: macro hold, %d register files, worst %.1f ps at %s" [llength $macros] $worst_slack $worst_pin]
report_checks -path_delay min -to $worst_pin -format full_clock_expanded -digits 1
