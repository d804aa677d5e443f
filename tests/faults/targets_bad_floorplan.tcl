# Deliberate test fault: moves one top pin to the wrong edge, or widens a channel between partitions
# Usage: CHECK_ODB=db FAULT=pin|channel FAULT_ODB=out openroad -exit tests/faults/targets_bad_floorplan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$::env(FAULT) eq "pin"} {
    # rast_valid from the east edge to the west edge, at the same height
    set bterm [$block findBTerm rast_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y_low [$box yMin]
    set y_high [$box yMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer 0 $y_low $width $y_high
    $bpin setPlacementStatus PLACED
} else {
    # u_part1 4 um west, which leaves 10.4 um between it and u_part2
    set inst [$block findInst u_part1]
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $origin 0] - 4 * $dbu}] [lindex $origin 1]
}
write_db $::env(FAULT_ODB)
