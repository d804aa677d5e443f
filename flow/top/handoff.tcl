# Hand-off gates beside their partition. The merge gives each partition
# rd_en = head & pair_ready & read_ok in the cycle that pair_ready comes out
# of the same partition. The placer puts that gate with the merge, which has
# three of its five pins, so pair_ready runs to the merge and rd_en back:
# for u_part0 about 150 um each way, and -403 ps of setup at global routing
# (record Top level, first route). Beside the partition's pins the loop is a
# few um, and only one-way paths (pair_ready to the merge, head and read_ok
# from it) cross the strip.

# The gate that drives a partition input, through any buffers between them,
# and those buffers, nearest the pin first
proc handoff_chain {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "handoff: no pin $pin_name"
    }
    set chain {}
    set net [$iterm getNet]
    while 1 {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            error "handoff: $pin_name has no driving cell"
        }
        lappend chain $driver
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} {
            return $chain
        }
        set net [[$driver findITerm A] getNet]
        if {[llength $chain] > 8} {
            error "handoff: more than 8 buffers ahead of $pin_name"
        }
    }
}

# Moves each partition's rd_en gate and the buffers ahead of its pin to just
# below the pin; the caller legalizes. Returns one line a partition.
proc place_handoff_gates {partition_names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(0.27 * $dbu)}]
    set lines {}
    foreach name $partition_names {
        set part [$block findInst $name]
        set pin [[$part findITerm rd_en] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        # Two rows below the partition row
        set y [expr {[[$part getBBox] yMin] - 2 * $row_height}]
        set chain [handoff_chain $name/rd_en]
        set gate [lindex $chain end]
        set gate_master [[$gate getMaster] getName]
        if {![string match AND3* $gate_master]} {
            error "handoff: $name/rd_en comes from $gate_master, not an AND3"
        }
        set moved {}
        foreach inst $chain {
            set box [$inst getBBox]
            lappend moved [format "%s from %.1f" [$inst getName] [expr {[$box xMin] / double($dbu)}]]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        lappend lines [format "handoff: %s/rd_en at x %.1f um: %s" $name [expr {$x / double($dbu)}] [join $moved ", "]]
    }
    return $lines
}
