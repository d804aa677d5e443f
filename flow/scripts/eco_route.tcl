# Timing ECO on a routed database, shared by both levels: repair with
# extracted parasitics, then global and detailed routing again.
# The caller has read the database and its constraints, and sets
# eco_report_dir and eco_spef, and eco_max_wire_length where long wires
# must be cut.

source flow/scripts/reports.tcl
define_process_corner -ext_model_index 0 X
read_extracted $eco_spef $eco_report_dir before

# The port budgets count from the register nearest the mean clock arrival,
# as sign-off picks it on the routed wires. Read before extraction, they
# counted from one 17 ps later, and a scan input kept -7.6 ps of hold.
read_constraints
set_propagated_clock [all_clocks]

remove_fillers

set design_args {-slew_margin 20 -cap_margin 10}
if {[info exists eco_max_wire_length]} {
    lappend design_args -max_wire_length $eco_max_wire_length
}

# Repair inside an incremental global route, so that only the nets that the
# repair adds or touches get new guides and every other net keeps the guide
# it was routed on. With a full global route of every net, the clock nets
# took new paths and the partition's hold went from -37.6 ps before the ECO
# to -63.0 ps after it, against the +10 ps the repair had aimed at.
global_route -start_incremental
repair_design {*}$design_args
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100

# Nets that timing repair made or changed are judged by placement estimates,
# which came out at half the routed wire on long nets, so they are repaired
# once more with the wider slew margin
repair_design {*}$design_args
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $eco_report_dir/congestion.rpt

# Then every signal and clock wire goes, and detailed routing starts again
# from the guides. Old wires left in place beside the new guides shorted
# against the nets routed anew (319,774 violations halfway through the
# first round).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: wires of $cleared nets cleared, guides kept"

# Twelve rounds at most, as in the routing stage, and what is left is reported
detailed_route -output_drc $eco_report_dir/drc_first.rpt -drc_report_iter_step 4 -droute_end_iter 12 -verbose 1

source flow/scripts/eco_incremental.tcl
source flow/scripts/eco_markers.tcl
