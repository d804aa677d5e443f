# scamper_top repair on the extracted wires, in the session that routed
# them. The caller sets report_dir and has run detailed routing.
#
# A routed database read into a session of its own can't be routed again
# in part: the router's first round on the partition's routed database, with
# only the changed nets cleared and every other net's guides put back,
# reached 674,945 violations. In the routing session it keeps its own copy
# of every wire and routes only what changed.

define_process_corner -ext_model_index 0 X

# One round: repair on the extracted wires that the session holds, place
# what changed, and route its nets again. The first router report of the
# round is kept under first_drc.
proc repair_and_route {report_dir first_drc setup_margin} {
    set block [ord::get_db_block]
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Buffer removal is left out, because each removed buffer joins two
    # routed nets into one that must be routed again. Setup goes before
    # hold, so that hold buffers go only where setup leaves room, and hold
    # buffers keep the same setup margin beyond their own delay.
    set design_args {-slew_margin 20 -cap_margin 10}
    global_route -start_incremental
    repair_design {*}$design_args
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin 10 -setup_margin $setup_margin
    repair_design {*}$design_args

    # Only new and resized cells may move in legalization
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend unchanged $inst
            }
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Global routing closes before any wire goes. Clearing the wires first,
    # as the partition's ECO does, crashed OpenROAD (signal 11) as global
    # routing closed for 3,055 cleared nets (record Top level, closure
    # build).
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_detailed.rpt

    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "route: repair cleared the wires of [dict size $changed] nets"

    file rename -force $report_dir/drc.rpt $report_dir/$first_drc
    detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1
}

# Moved and new cells' nets are estimated from placement in the first
# round, until they are routed. With a 5 ps setup margin, setup read +7.4 ps
# after repair and -36.2 ps once those nets were routed and extracted
# (record Top level, second closure build), so setup aims 20 ps high.
read_extracted $report_dir/detailed.spef $report_dir detailed
repair_and_route $report_dir drc_first.rpt 20

# A second round on the extraction of the first round's routes, where they
# left a pin over the slew or capacitance limit or setup under 10 ps. The
# first round's buffers on the net from u_part3's rd_lane_valid[6] were
# placed on estimated wires, and routed they left 23 pins at up to 376 ps
# against 320, with setup at +0.1 ps after its +20.4 ps estimate (record
# Top level, fourth closure build). This round's changes are few, so its
# estimates weigh little.
read_extracted $report_dir/detailed_second.spef $report_dir detailed_second
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "route: after the first round %d pins over the slew or capacitance limit, setup %.1f ps" $over_limits $setup_ps]
if {$over_limits > 0 || $setup_ps < 10.0} {
    repair_and_route $report_dir drc_round1.rpt 10
} else {
    file copy -force $report_dir/drc.rpt $report_dir/drc_round1.rpt
}
