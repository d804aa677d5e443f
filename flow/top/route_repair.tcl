# scamper_top repair on the extracted wires, in the session that routed
# them. The caller sets report_dir and has run detailed routing.
#
# A routed database read into a session of its own can't be routed again
# in part: the router's first round on the partition's routed database, with
# only the changed nets cleared and every other net's guides put back,
# reached 674,945 violations. In the routing session it keeps its own copy
# of every wire and routes only what changed.

define_process_corner -ext_model_index 0 X
source flow/scripts/slew_step.tcl

# Clock balance again, on the extracted wires. The routing stage balances
# the partitions against the top's registers on global-route wires, and
# extraction of the detailed routes took the register tree's mean 38.5 ps
# earlier at the slow corner and 26.3 ps earlier at the fast one, while the
# partitions' clk pins moved less: the partitions' registers came out 34.3
# to 48.5 ps (slow) and 14.3 to 37.7 ps (fast) after the top's mean, against
# -9.5 to +15.9 ps at global route. The first detailed route then read
# -142.2 ps of setup into the top's registers and -21.0 ps of hold at 1,074
# engine-link endpoints before repair (record Release 1.1.1, second build).
# Delay buffers go ahead of the register tree and the partitions as the
# routing stage's balance places them, by the lags on the extracted wires
# and the buffer delay that its last round measured. The caller has global
# routing open for incremental work. The buffers go in by insert_buffer, so
# that the nets they change are estimated from placement until they are
# routed: put in by the database calls of the routing stage's balance, a
# root buffer on these extracted wires read as +7.6 ps at the slow corner
# and -1.8 ps at the fast one, since the changed nets kept their extracted
# networks, and by insert_buffer as +30.9 and +18.4 ps.
proc insert_clock_delay {iterm name x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
}

proc balance_extracted {report_dir label} {
    global partition_names insertion buffer_delay root_iterm
    set lines [partition_balance_lines $partition_names $insertion $label]
    lassign [balance_counts $partition_names $insertion $buffer_delay 4 4] - root_count counts
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {name count} $counts {
        set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
        set pin_box [$iterm getBBox]
        for {set step 0} {$step < $count} {incr step} {
            insert_clock_delay $iterm clock_spine_${label}_delay_${name}_$step \
                [expr {[$pin_box xMin] + (2 + $step) * $dbu}] [expr {[$pin_box yMin] - 5 * $dbu}]
        }
    }
    set root_box [[$root_iterm getInst] getBBox]
    for {set step 0} {$step < $root_count} {incr step} {
        insert_clock_delay $root_iterm clock_root_${label}_delay_$step \
            [expr {[$root_box xMin] + (2 + $step) * $dbu}] [expr {[$root_box yMin] + 2 * $dbu}]
    }
    set partition_added [tcl::mathop::+ 0 {*}[dict values $counts]]
    lappend lines [format "%s: %d delay buffers ahead of the register tree, %d ahead of partitions, %.1f ps a buffer" \
        $label $root_count $partition_added $buffer_delay]
    set file [open $report_dir/clock_balance.txt a]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# Port budgets on the extracted wires. The budgets count from the register
# that was nearest the mean arrival on global-route wires, and sign-off
# picks again on the final wires, one corner at a time. In the build of
# 9a25672 the routing stage counted from u_splitter.buffer_data[123], one
# of the command inputs' own registers, 15.9 ps late on the final wires,
# and read their hold at +10.0 ps, while sign-off counted from u_merge.merged_data[377] at the
# fast corner and found 19 of them short, by up to 3.4 ps (record Release
# 1.1.1, fourth build). An input delay with a reference pin
# can't be set again in OpenSTA, so the registers behind each clock's
# inputs take the drift as extra uncertainty: hold by how much later the
# flow's reference takes the clock than the register nearest the fast
# mean, and setup by how much earlier than the one nearest the slow mean.
proc reference_drift {report_dir label} {
    set loop_names [lmap entry [dict values [loop_registers]] {get_full_name [lindex $entry 1]}]
    set core_inputs [get_ports {cmd_valid cmd_kind cmd_data* rast_ready test_bist_start eng*_bat_credit
        eng*_prim_valid eng*_prim_data* eng*_prim_seq* eng*_prim_last eng*_prim_empty}]
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend core_inputs [get_ports "test_scan_in\[$chain\]"]
    }
    set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* test_scan_in[16]}]
    set lines {}
    foreach {clock inputs} [list clk $core_inputs apb_pclk $apb_inputs] {
        set chosen [array names ::clock_arrival::chosen "$clock,*"]
        if {[llength $chosen] != 1} {
            error "reference_drift: [llength $chosen] reference registers for $clock"
        }
        set reference $::clock_arrival::chosen([lindex $chosen 0])
        lassign [::clock_arrival::measure $clock] - arrivals means
        if {![dict exists $arrivals $reference]} {
            error "reference_drift: no arrival at [get_full_name $reference]"
        }
        set drift {}
        foreach corner {slow fast} {
            set mean [dict get $means $corner]
            set nearest ""
            dict for {pin corners} $arrivals {
                set offset [expr {abs([dict get $corners $corner] - $mean)}]
                if {$nearest eq "" || $offset < [lindex $nearest 0]} {
                    set nearest [list $offset [dict get $corners $corner] $pin]
                }
            }
            set reference_time [dict get $arrivals $reference $corner]
            dict set drift $corner [expr {($reference_time - [lindex $nearest 1]) * 1e12}]
            lappend lines [format "%s: %s reference %s %.1f ps %s, sign-off's nearest %s %.1f ps" $label $clock \
                [get_full_name $reference] [expr {$reference_time * 1e12}] $corner \
                [get_full_name [lindex $nearest 2]] [expr {[lindex $nearest 1] * 1e12}]]
        }
        set hold_extra [expr {max(0.0, [dict get $drift fast])}]
        set setup_extra [expr {max(0.0, -[dict get $drift slow])}]

        # Registers only: a clock gate's uncertainty would reach every
        # register behind it, and the partitions' pins keep their own
        set clock_pins {}
        foreach end [get_fanout -from $inputs -endpoints_only] {
            if {[get_property $end is_port]} continue
            if {[get_property $end lib_pin_name] ni {D SI}} continue
            set cell [get_cells -of_objects $end]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} {
                dict set clock_pins [get_full_name $clock_pin] $clock_pin
            }
        }
        foreach {name pin} $clock_pins {
            set setup_base [expr {$name in $loop_names ? 45.0 : 30.0}]
            set_clock_uncertainty -setup [expr {$setup_base + $setup_extra}] $pin
            set_clock_uncertainty -hold [expr {8.0 + $hold_extra}] $pin
        }
        lappend lines [format "%s: %s inputs, %d registers, %.1f ps more hold uncertainty, %.1f ps more setup" \
            $label $clock [dict size $clock_pins] $hold_extra $setup_extra]
    }
    set file [open $report_dir/reference_drift.txt a]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# One round: balance the clock and repair on the extracted wires that the
# session holds, place what changed, and route its nets again. The first
# router report of the round is kept under first_drc.
proc repair_and_route {report_dir first_drc setup_margin label} {
    set block [ord::get_db_block]
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Buffer removal is left out, because each removed buffer joins two
    # routed nets into one that must be routed again. repair_design judges
    # a net by its estimated wire, so the slew step follows it on the
    # extracted ones, ahead of timing repair so that hold repair sees the
    # stepped drivers and new buffers. Setup goes before
    # hold, so that hold buffers go only where setup leaves room, and hold
    # buffers keep the same setup margin beyond their own delay.
    set design_args {-slew_margin 20 -cap_margin 10}
    global_route -start_incremental
    balance_extracted $report_dir $label
    repair_design {*}$design_args
    step_slew_drivers $report_dir/${label}_slew_left {slow fast} $label ${label}_slew loads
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
file delete $report_dir/reference_drift.txt
reference_drift $report_dir detailed
repair_and_route $report_dir drc_first.rpt 20 repair1

# A second round on the extraction of the first round's routes, where they
# left a pin over the slew or capacitance limit, setup under 10 ps or hold
# under 0 with the reference drift counted. The
# first round's buffers on the net from u_part3's rd_lane_valid[6] were
# placed on estimated wires, and routed they left 23 pins at up to 376 ps
# against 320, with setup at +0.1 ps after its +20.4 ps estimate (record
# Top level, fourth closure build). This round's changes are few, so its
# estimates weigh little. It also runs where the clock balance on the new
# extraction asks for a delay buffer.
#
# extract_parasitics drops the router's patches from every wire (as in
# write_final.tcl), so the routes are written first: where no second round
# follows, that copy is the stage's database.
write_db $top_dir/route_round1.odb
read_extracted $report_dir/detailed_second.spef $report_dir detailed_second
reference_drift $report_dir detailed_second
set file [open $report_dir/clock_balance.txt a]
puts $file [join [partition_balance_lines $partition_names $insertion detailed_second] \n]
close $file
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign [balance_counts $partition_names $insertion $buffer_delay 4 4] - root_count counts
set balance_buffers [expr {$root_count + [tcl::mathop::+ 0 {*}[dict values $counts]]}]
puts [format "route: after the first round %d pins over the slew or capacitance limit, setup %.1f ps, hold %.1f ps, %d clock delay buffers wanted" \
    $over_limits $setup_ps $hold_ps $balance_buffers]
if {$over_limits > 0 || $setup_ps < 10.0 || $hold_ps < 0.0 || $balance_buffers > 0} {
    repair_and_route $report_dir drc_round1.rpt 10 repair2
    set routed_db ""
} else {
    file copy -force $report_dir/drc.rpt $report_dir/drc_round1.rpt
    set routed_db $top_dir/route_round1.odb
}
