# reorder_part global and detailed routing
source flow/scripts/corners.tcl
source flow/scripts/reports.tcl
set part_dir $::env(PART_DIR)
set report_dir $part_dir/route
file mkdir $report_dir
read_db $part_dir/cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)

source flow/scripts/routing_layers.tcl
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair with global-route parasitics, written out once and read back, as
# in the top's routing stage. Estimated live, every move rerouted its nets
# at once: repair_design took 8 minutes, and hold repair of 556 endpoints
# (-100.9 ps) had not finished its first pass after 10 minutes. Read from
# SPEF, only the nets that a move changes are estimated again, from
# placement.
estimate_parasitics -global_routing -spef_file $report_dir/global_route.spef
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/global_route_$corner.spef
}
tee -quiet -file $report_dir/global_route_hold_before.txt {report_checks -path_delay min -scenes fast \
    -group_path_count 10 -endpoint_path_count 1 -format full_clock -fields {fanout cap slew} -digits 1}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose
file delete $report_dir/global_route_slow.spef $report_dir/global_route_fast.spef

# The figures after repair, on global-route parasitics of the new routes
estimate_parasitics -placement
estimate_parasitics -global_routing
tee -file $report_dir/global_route_timing.txt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_tns -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_worst_slack -min -digits 1}
tee -quiet -file $report_dir/global_route_hold_paths.txt {report_checks -path_delay min -scenes fast \
    -group_path_count 20 -endpoint_path_count 1 -format full_clock -fields {fanout cap slew} -digits 1}

# The kit has no antenna rules, so this is expected to find nothing
check_antennas -report_file $report_dir/antennas.txt

# Twelve rounds at most. From the fifth round on, one tile took 20 minutes a
# round on a single thread, and what is left is reported and goes to the ECO.
detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log \
    -drc_report_iter_step 4 -droute_end_iter 12 -verbose 1
check_antennas -report_file $report_dir/antennas.txt

# The database goes out unfilled. The ECO stage removes fill anyway, and
# fills once its own routing is done.
set file [open $report_dir/summary.txt w]
puts $file "route: [router_markers $report_dir/drc.rpt] router violations"
close $file

write_db $part_dir/route.odb
