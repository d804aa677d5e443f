# scamper_top global and detailed routing
source flow/top/corners.tcl
source flow/scripts/reports.tcl
source flow/top/clock_balance.tcl
source flow/top/handoff.tcl
set top_dir $::env(TOP_DIR)
set report_dir $top_dir/route
file mkdir $report_dir
read_db $top_dir/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_power_layer_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)

# Top layers: signals M2 to M7, the clock on M4 to M7. M1 holds the cell
# pins and rails, and M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

set block [ord::get_db_block]
set partition_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "reorder_part"} {
        lappend partition_names [$inst getName]
    }
}
set partition_names [lsort $partition_names]

# Hand-off gates beside their partition's rd_en pin, before any wire is laid
set handoff_lines [place_handoff_gates $partition_names]
detailed_placement
set file [open $report_dir/handoff.txt w]
puts $file [join $handoff_lines \n]
close $file
puts [join $handoff_lines \n]

pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Clock balance with global-route wires. Estimated from placement, as in
# the clock-tree stage, the register tree came out 97 ps earlier at the fast
# corner than global routing gives, and the partition spine 24 to 78 ps
# earlier, so the partitions' registers ran up to 79 ps ahead of the top's.
# Delay buffers ahead of each partition's clk pin take them back to the
# registers' mean before any repair.
set insertion [dict create slow [view_insertion $::env(PART_SLOW_LIB)] fast [view_insertion $::env(PART_FAST_LIB)]]
estimate_parasitics -global_routing

# The constraints come once the wires are estimated from global routing, so
# that the port budgets' reference register is the one that sign-off would
# pick on them (flow_mean_arrival in flow/top/corners.tcl). Nothing before
# this point times the design. The balance below delays the whole register
# tree at its root and the partitions at their clk pins, which leaves the
# top's registers in the same order by arrival.
set ::clock_tree_built 1
set ::flow_keep_parasitics 1
read_constraints
set_propagated_clock [all_clocks]
set balance_lines [partition_balance_lines $partition_names $insertion route]

# Parasitics can't be estimated from global routing while it is open for
# incremental work, so each round counts the buffers from the lags, places
# them inside one incremental route, and measures again once it is closed.
# The lags are the mean of the slow and the fast corner's. A BUFx4 delay
# buffer takes 1.9 times as long at the slow corner as at the fast one, and
# the register tree 1.53 times, so partitions balanced at the fast corner
# alone came out late at the slow one: u_part0, behind eleven of them, by
# 40.2 ps, which the hand-off loop from its pair_ready paid in full (record
# Release 1.1). The first round takes 13 ps for a BUFx4, as measured at the
# fast corner on placement estimates; later rounds use what the buffers
# gave. Where a partition comes out later than the registers, the register tree is
# delayed at the input of its first root delay buffer, and in the same round
# every other partition gets what it then lacks. Rounds that delayed only the
# tree or only the partitions had left the partitions 9 to 42 ps early at the
# fast corner after four rounds (record Top level, wider strip).
set buffer_delay 13.0
set placed 0
set root_iterm [register_tree_input]
for {set round 0} {$round < 4} {incr round} {
    lassign [balance_counts $partition_names $insertion $buffer_delay 16 12] lags root_count counts
    if {[dict size $counts] == 0 && $root_count == 0} break
    set mean_before [register_mean_both]
    global_route -start_incremental
    dict for {name count} $counts {
        for {set step 0} {$step < $count} {incr step} {
            delay_partition $name clock_spine_route_delay_${round}_${name}_$step $step
        }
    }
    for {set step 0} {$step < $root_count} {incr step} {
        delay_register_tree $root_iterm clock_root_route_delay_${round}_$step $step
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_balance.rpt
    # A placement estimate first clears what the new cells' supply
    # connections left invalid, which repair would otherwise refuse (EST-0104)
    estimate_parasitics -placement
    estimate_parasitics -global_routing

    # What each buffer gave: the tree's by the move of the register mean, a
    # partition's by the move of its lag beyond that
    set root_gain [expr {[register_mean_both] - $mean_before}]
    set after [partition_lags_both $partition_names $insertion]
    set gained 0.0
    set added 0
    if {$root_count > 0} {
        set gained $root_gain
        set added $root_count
    }
    set partition_added 0
    dict for {name count} $counts {
        set gained [expr {$gained + [dict get $lags $name] + $root_gain - [dict get $after $name]}]
        incr added $count
        incr partition_added $count
    }
    lappend balance_lines [format "route: round %d, %d delay buffers ahead of the register tree (%+.1f ps), %d ahead of partitions, %.1f ps a buffer, mean of the slow and fast corners" \
        $round $root_count $root_gain $partition_added [expr {$gained / $added}]]
    set buffer_delay [expr {max(5.0, $gained / $added)}]
    incr placed $added
}
lappend balance_lines "route: $placed delay buffers in all"
lappend balance_lines {*}[partition_balance_lines $partition_names $insertion route]
set file [open $report_dir/clock_balance.txt w]
puts $file [join $balance_lines \n]
close $file
puts [join $balance_lines \n]

# Hand-off loop registers again, on global-route wires and after the
# balance. The clock-tree stage aims them at 40 ps (25 ps on port paths)
# after the registers' mean from placement estimates, but in the first
# release 1.1 build the route stage's balance delayed the whole register
# tree by 62 ps, the leaves moved apart on routed wires, and flat timing on
# the extracted routes found u_merge.head_seq[1] 16.7 ps before the mean
# (695.5 against 712.2 ps) while u_part0's pair_ready register took the
# clock at 821.7 ps: setup -25.1 ps on that path. Each group that now lies
# short of its aim gets BUFx4 delay buffers at its centre, as many whole
# buffers of 25 ps (a BUFx4 at the slow corner in the clock-tree stage) as
# fit within 6 ps over the lack, in up to three rounds.
#
# The balance leaves each partition within about half a buffer of the mean
# of its slow and fast lag, and the slow corner's share can stay late: a
# dry run of this stage on the first build's clock-tree database left
# u_part0 22.7 ps late at the slow corner (1.7 ps early at the fast one).
# The registers off port paths therefore also take the latest partition's
# lateness at the slow corner on top of their 40 ps.
set loop_lines {}
set loop_buffer_delay 25.0
for {set round 0} {$round < 3} {incr round} {
    set mean [register_mean slow]
    set partition_late [expr {max(0.0, -[tcl::mathfunc::min {*}[dict values \
        [partition_lags_at slow $partition_names [dict get $insertion slow]]]])}]
    set aims [loop_aims $mean $partition_late]
    if {$round == 0} {
        lappend loop_lines [format "route: latest partition %.1f ps after the register mean of %.1f ps slow" \
            $partition_late $mean]
    }
    set plan {}
    dict for {group members} [loop_groups] {
        lassign $group net_name on_port
        set arrival [group_arrival $members slow]
        set count [expr {int(([dict get $aims $on_port] - $arrival + 6.0) / $loop_buffer_delay)}]
        lappend loop_lines [format "route: round %d, loop leaf %s, %d registers %s at %.1f ps slow (aim %.1f), %d delay buffers" \
            $round $net_name [dict size $members] [expr {$on_port ? "on a port path" : "off port paths"}] $arrival \
            [dict get $aims $on_port] [expr {max(0, $count)}]]
        if {$count > 0} {
            lappend plan [list $members [expr {min($count, 4)}]]
        }
    }
    if {![llength $plan]} break
    global_route -start_incremental
    set index 0
    foreach entry $plan {
        lassign $entry members count
        lassign [group_centre $members] x y
        for {set step 0} {$step < $count} {incr step} {
            delay_clock_pin [dict values $members] loop_route_delay_${round}_${index}_$step \
                [expr {$x + (2 + $step) * [$block getDbUnitsPerMicron]}] [expr {$y - [$block getDbUnitsPerMicron]}]
        }
        incr index
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_loop.rpt
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
set mean [register_mean slow]
set arrivals {}
dict for {group members} [loop_groups] {
    lappend arrivals [group_arrival $members slow]
}
lappend loop_lines [format "route: loop leaves at %+.1f to %+.1f ps against the register mean of %.1f ps slow" \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $mean]
set file [open $report_dir/loop_skew.txt w]
puts $file [join $loop_lines \n]
close $file
puts [join $loop_lines \n]

# Repair with global-route parasitics, written out once and read back.
# With them estimated live, every move reroutes its nets incrementally:
# setup repair alone took about 30 minutes and hold repair did not finish
# in 50 (record Top level, first route). Read from SPEF, only the nets that
# a move changes are estimated again, from placement, as in the timing ECO.
# Global routing opens for incremental work before the first move, so that
# it learns of every net that repair makes.
estimate_parasitics -global_routing -spef_file $report_dir/global_route.spef
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/global_route_$corner.spef
}
tee -file $report_dir/global_route_timing.txt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_worst_slack -min -digits 1}
# The setup and slew margins are what extraction of the detailed routes
# took from the global-route figures after repair (record Top level, closure
# build): setup went from -41.2 to -94.9 ps, and 40 pins were still over the
# slew limit (399 ps) after a 20% slew margin.
#
# Hold aims 15 ps high, and its buffers go only where setup keeps 40 ps
# beyond the buffer's delay. With a 40 ps hold margin and the default setup
# margin of 0, hold repair found 11,145 endpoints below the margin, where
# only -7.0 ps was missed, and put two buffers (69 ps) on each of the worst
# paths, rast_ready to rast_data: setup went from +42.0 ps after its repair
# to -79.4 ps on the new global routes, and ended at -42.3 ps at sign-off
# (record Top level, second closure build). Hold is repaired again on the
# extracted wires after detailed routing, where that build found 548
# endpoints and 4.7 ps to repair. At a 20 ps hold margin, hold repair
# stopped at its default ceiling of buffers (RSZ-0060, 5,720 buffers, 20% of
# the instances) with 1.1% of area added, so the ceiling is lifted; the
# repair still ends at its own pass limits.
global_route -start_incremental
repair_design -max_wire_length 100 -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 40 -max_buffer_percent 100
repair_design -max_wire_length 100 -slew_margin 40 -cap_margin 20
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose
file delete $report_dir/global_route_slow.spef $report_dir/global_route_fast.spef

# The figures after repair, on global-route parasitics of the new routes
estimate_parasitics -placement
estimate_parasitics -global_routing
tee -append -file $report_dir/global_route_timing.txt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_tns -digits 1}
tee -append -file $report_dir/global_route_timing.txt {report_worst_slack -min -digits 1}

# The kit has no antenna rules and no diode cell, so this is expected to
# find nothing and there is nothing to repair with
check_antennas -report_file $report_dir/antennas.txt

# Checkpoint ahead of detailed routing, so that two builds can be compared
# at the router's input
write_db $top_dir/route_global.odb

# The layers are set_routing_layers' above
detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log \
    -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1
check_antennas -report_file $report_dir/antennas.txt

# The database goes out unfilled, once as routed and once after repair
write_db $top_dir/route_detailed.odb
source flow/top/route_repair.tcl

set file [open $report_dir/summary.txt w]
puts $file "route: [router_markers $report_dir/drc_first.rpt] router violations before repair"
puts $file "route: [router_markers $report_dir/drc_round1.rpt] router violations after the first repair round"
puts $file "route: [router_markers $report_dir/drc.rpt] router violations"
close $file

# The last detailed route's own database: written here after a second
# round, and before the last extraction otherwise (route_repair.tcl)
if {$routed_db ne ""} {
    file copy -force $routed_db $top_dir/route.odb
} else {
    write_db $top_dir/route.odb
}
