# Repair on the parasitics of the routed wires, keeping every wire that
# repair leaves valid, in the session that routed them, so that each kept
# wire still lies in its own guide. The caller has sourced reports.tcl,
# defined the extraction corner, and sets eco_report_dir, whose
# drc_first.rpt the first round's router wrote, eco_spef and design_args
# (repair_design's arguments).
# Old wires beside the guides of a new global route, in a session of its
# own, left the router at 682,792 violations in its first round.
read_extracted $eco_spef $eco_report_dir second

# Port budgets on these wires, as in the first round
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design {*}$design_args
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100

source flow/scripts/slew_step.tcl
step_slew_drivers $eco_report_dir/second_left slow eco eco_slew driver

# Only new and resized cells may move in legalization, so that every other
# wire stays valid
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

# Wires go on every net of a new, resized or moved cell, and on the nets
# that the first round's routing left in a violation
set changed {}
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
set drc [open $eco_report_dir/drc_first.rpt r]
foreach name [regexp -all -inline {net:(\S+)} [read $drc]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
    }
}
close $drc
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: second round cleared the wires of [dict size $changed] nets"
global_route -end_incremental -congestion_report_file $eco_report_dir/congestion_second.rpt
detailed_route -output_drc $eco_report_dir/drc.rpt -drc_report_iter_step 4 -droute_end_iter 12 -verbose 1
