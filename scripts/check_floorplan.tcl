# Floorplan and scan targets of a placed reorder_part: utilization, keep-outs,
# pin sides, macro orientation, scan flops and chain ports, layers.
# Usage: CHECK_ODB=build/reorder_part/place.odb openroad -exit scripts/check_floorplan.tcl

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: $name ok ($detail)"
    } else {
        puts "check_floorplan: $name FAIL ($detail)"
        incr failures
    }
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "check_floorplan: FAIL (no database given in CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Utilization as report_design_area counts it
set used 0.0
set macros {}
set flops 0
set scan_flops 0
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
        if {[string match SDF* [$master getName]]} {
            incr scan_flops
        } else {
            lappend stray [$inst getName]
        }
    }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization >= 55.0 && $utilization <= 62.0}] \
    [format "%.1f%% of %.1f um2, sized for 56%%, held to 55 to 62 before the tree and repair" $utilization $core_area]

# Macros: eight, four columns of two, orientation by column
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set columns {}
foreach inst $macros {
    lappend columns [[$inst getBBox] xMin]
}
set columns [lsort -unique -integer $columns]
verdict macro_columns [expr {[llength $columns] == 4}] "[llength $columns] columns"
set expected_orient {MY R0 MY R0}
foreach inst $macros {
    set column [lsearch -exact $columns [[$inst getBBox] xMin]]
    set name [$inst getName]
    regexp {u_bank([01])_slice([0-3])} $name -> bank slice
    set want [lindex $expected_orient $column]
    set bank_ok [expr {[info exists bank] && $column / 2 == $bank}]
    verdict orient/$name [expr {[$inst getOrient] eq $want && $bank_ok}] \
        "column $column, [$inst getOrient], expected $want, bank [expr {[info exists bank] ? $bank : {?}}]"
    unset -nocomplain bank slice
}

# Macro columns stand on the south edge, pins facing the logic bands
set lowest [$core yMax]
foreach inst $macros {
    set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
}
set gap [expr {double($lowest - [$core yMin]) / $dbu}]
verdict macros_south [expr {$gap <= 3.0}] [format "lowest macro %.2f um above the core's south edge" $gap]

# Keep-outs: no standard cell within 1 um of a macro's pin edge
set keepout [expr {round(1.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $keepout && [$box xMin] < [$mbox xMax] + $keepout
            && [$box yMax] > [$mbox yMin] && [$box yMin] < [$mbox yMax]} {
            incr intruders
            break
        }
    }
}
verdict keepout [expr {$intruders == 0}] "$intruders cells within 1 um of a macro"

# Pin sides: engine link north, the rest south, on M4 to M6
set wrong_side {}
set wrong_layer {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        incr pins
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M4 M5 M6}} {
                lappend wrong_layer $name
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set north [expr {$y > [$die yMax] - $dbu}]
            set south [expr {$y < [$die yMin] + $dbu}]
            if {[string match eng_* $name] ? !$north : !$south} {
                lappend wrong_side $name
            }
        }
    }
}
verdict pin_sides [expr {$pins > 0 && [llength $wrong_side] == 0}] \
    "$pins pins, [llength $wrong_side] on the wrong edge [lrange $wrong_side 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off M4 to M6"

# Scan: every flop a scan flop, four chains' ports
verdict scan_flops [expr {$flops > 0 && [llength $stray] == 0}] \
    "$scan_flops of $flops flops are scan flops [lrange $stray 0 4]"
set chain_in [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {test_scan_in*}]]
set chain_out [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {test_scan_out*}]]
verdict chain_ports [expr {$chain_in == 4 && $chain_out == 4}] "$chain_in scan inputs, $chain_out scan outputs"

# Layers: supply and signal shapes no higher than M6
set high_layer {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                lappend high_layer [$net getName]
            }
        }
    }
}
verdict supply_layers [expr {[llength $high_layer] == 0}] "[llength [lsort -unique $high_layer]] supply nets above M6"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
