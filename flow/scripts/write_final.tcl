# Fill, then the final database, DEF, netlist and SPEF of a routed level,
# with its timing summary. The caller sets final_dir, final_report_dir and
# final_drc_file, after the ECO has defined the extraction corner.
source flow/scripts/reports.tcl

# Fillers of every Vt flavour, because hold repair places RVT buffers and
# a gap beside one takes an RVT filler
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and the DEF go out before extraction, which drops the
# router's patches
write_db $final_dir/final.odb.tmp
write_def $final_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/final.v

# Extracted timing, one SPEF read at each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/final.spef
}

# Reports
tee -quiet -file $final_report_dir/slew.txt {report_check_types -max_slew -max_capacitance -violators -scene slow -digits 1}
set file [open $final_report_dir/slew.txt r]
set over [regexp -all {VIOLATED} [read $file]]
close $file
set file [open $final_report_dir/summary.txt w]
write_corner_slack $file final
puts $file "final: [router_markers $final_drc_file] router violations"
puts $file "final: $over slew or capacitance violations at the slow corner"
close $file

tee -file $final_report_dir/skew.txt {report_clock_skew -digits 1}
tee -file $final_report_dir/latency.txt {report_clock_latency -digits 1}
tee -quiet -file $final_report_dir/setup_paths.txt {report_checks -path_delay max -scenes slow -group_path_count 10 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
tee -quiet -file $final_report_dir/hold_paths.txt {report_checks -path_delay min -scenes fast -group_path_count 10 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
tee -file $final_report_dir/area.txt {report_design_area}
tee -quiet -file $final_report_dir/cells.txt {report_cell_usage -verbose}
