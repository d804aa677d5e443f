# Hold margin for the partitions' clk pins at the top, from the routed partition at the fast corner
#   PART_DB=final.odb PART_SPEF=final.spef VIEW_LIBS="fast libraries" MARGIN_FILE=output

# Flat timing derates the partition's own clock tree late and its input
# paths early by 5%, and the partition's views leave both out. For every
# input, the worst hold path inside the partition gives what flat timing
# takes from the view's figure: 5% of the capture register's clock latency
# plus 5% of the data path from the pin. The top's flow adds the largest of
# these to the hold uncertainty of each partition's clk pin.
set derate 0.05
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(PART_DB)
if {$::env(PART_SPEF) eq "" || ![file exists $::env(PART_SPEF)]} {
    error "part_hold_margin: no SPEF for $::env(PART_DB)"
}
read_spef $::env(PART_SPEF)
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs

set rows {}
set unconstrained {}
foreach port $inputs {
    set name [get_full_name $port]
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        lappend unconstrained $name
        continue
    }
    set path [lindex $paths 0]
    set clock [expr {[$path target_clk_delay] * 1e12}]
    set data [expr {[$path data_arrival_time] * 1e12}]
    lappend rows [list $name [expr {$derate * ($clock + $data)}] $clock $data [get_full_name [$path pin]]]
}
if {![llength $rows]} {
    error "part_hold_margin: no input of the partition has a hold path"
}

# One line an input, largest first, then the figure that the top reads
set rows [lsort -real -decreasing -index 1 $rows]
set file [open $::env(MARGIN_FILE).tmp w]
puts $file [format "# %d inputs with a hold path, %d without: %s" [llength $rows] [llength $unconstrained] [join $unconstrained " "]]
foreach row $rows {
    lassign $row name margin clock data end
    puts $file [format "# %-28s %5.1f ps  capture clock %6.1f ps  data %6.1f ps  at %s" $name $margin $clock $data $end]
}
lassign [lindex $rows 0] name margin clock data end
puts $file [format "hold_margin %.1f" $margin]
close $file
file rename -force $::env(MARGIN_FILE).tmp $::env(MARGIN_FILE)
puts [format "part_hold_margin: %.1f ps at %s (capture clock %.1f ps, data %.1f ps), %d inputs" $margin $name $clock $data [llength $rows]]
