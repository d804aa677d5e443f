# Deliberate test bug: turns one west-column macro so that its pins face the die edge
read_db $::env(CHECK_ODB)
set inst [[ord::get_db_block] findInst u_buffer.u_bank0_slice0.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
file mkdir build/faults
write_db build/faults/rotated_macro.odb
