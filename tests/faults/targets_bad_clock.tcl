# Deliberate test fault: puts an AND gate on a register file's clock net, or cuts the register file's read address and enable
# Usage: CHECK_ODB=db FAULT=sink|macro FAULT_ODB=out openroad -exit tests/faults/targets_bad_clock.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set macro [$block findInst u_buffer.u_bank0_slice0.u_macro]
set clock_net [[$macro findITerm rclk] getNet]

if {$::env(FAULT) eq "sink"} {
    # A plain AND2 gating the clock, beside the register file's clock buffer
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set gate [odb::dbInst_create $block $master fault_clock_and]
    [$gate findITerm A] connect $clock_net
    set driver [[$clock_net getFirstOutput] getInst]
    set origin [$driver getLocation]
    $gate setLocation [lindex $origin 0] [lindex $origin 1]
    $gate setPlacementStatus PLACED
} else {
    # raddr_in and ren_in left floating
    foreach iterm [$macro getITerms] {
        if {[string match {raddr_in*} [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "ren_in"} {
            $iterm disconnect
        }
    }
}
write_db $::env(FAULT_ODB)
