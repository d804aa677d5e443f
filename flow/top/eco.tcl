# scamper_top timing ECO on the routed database, and the final views
source flow/top/corners.tcl
set top_dir $::env(TOP_DIR)
set eco_report_dir $top_dir/eco
file mkdir $eco_report_dir
read_db $top_dir/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_power_layer_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

# With TOP_ECO_REPAIR=0 the routed database is finished as it is: no repair
# and no second detailed route, only fill and the final files. The routing
# stage's detailed route of the top took over an hour (record Top level,
# wider strip), and the ECO's would take as long again, since it routes
# every net anew.
if {$::env(TOP_ECO_REPAIR)} {
    set eco_spef $eco_report_dir/route.spef
    source flow/scripts/eco_route.tcl
    set final_drc_file $eco_report_dir/drc.rpt
} else {
    puts "eco: no repair (TOP_ECO_REPAIR=0), the routed database is filled and written out"
    define_process_corner -ext_model_index 0 X
    set final_drc_file $top_dir/route/drc.rpt
}

set final_dir $top_dir
set final_report_dir $eco_report_dir
source flow/scripts/write_final.tcl

# Mean register arrival of each clock, for the tree's balance against the partitions
set file [open $eco_report_dir/summary.txt a]
foreach clock {clk apb_pclk} {
    set means [lindex [::clock_arrival::measure $clock] 2]
    puts $file [format "final: %s register arrival, mean %.1f ps slow, %.1f ps fast" $clock \
        [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]
}
close $file
file rename -force $top_dir/final.odb.tmp $top_dir/final.odb
