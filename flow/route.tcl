# reorder_part routing, fill and the final database
source flow/scripts/corners.tcl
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

# Partition layers: signals M2 to M6, the clock on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair with global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
tee -file $report_dir/global_route_timing.txt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_tns -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_worst_slack -min -digits 1}
tee -quiet -file $report_dir/global_route_hold_paths.txt {report_checks -path_delay min -scenes fast \
    -group_path_count 20 -endpoint_path_count 1 -format full_clock -fields {fanout cap slew} -digits 1}

# The kit has no antenna rules, so this is expected to find nothing
check_antennas -report_file $report_dir/antennas.txt

detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/antennas.txt

# Fill every gap in every row. Decaps stay out, because their M1 can break
# spacing to wires that are already routed.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

# The database and the DEF go out before extraction, which drops the
# router's patches
write_db $part_dir/final.odb
write_def $part_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $part_dir/final.v

# Extracted timing, one SPEF read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $part_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $part_dir/final.spef
}

# Reports
set file [open $report_dir/summary.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "route: %-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
set markers 0
set drc [open $report_dir/drc.rpt r]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $drc
puts $file "route: $markers router violations"
close $file

tee -file $report_dir/skew.txt {report_clock_skew -digits 1}
tee -file $report_dir/latency.txt {report_clock_latency -digits 1}
tee -quiet -file $report_dir/setup_paths.txt {report_checks -path_delay max -scenes slow -group_path_count 10 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
tee -quiet -file $report_dir/hold_paths.txt {report_checks -path_delay min -scenes fast -group_path_count 10 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
tee -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage -verbose}
