# Hold repair with the kit's HB delay cells

# The platform's don't-use list bars every *xp* cell, the HB family with
# it, so hold repair would take BUFx2. At the fast corner an HB4xp67 gives
# 41 ps for 0.102 um2 and a BUFx2 16 ps for 0.073 um2 (RVT, 0.8 fF load),
# so they are let in for hold repair alone. The resizer then picks one cell
# by delay over area, HB4xp67_ASAP7_75t_R here.
proc repair_hold {args} {
    set delay_cells [get_lib_cells HB*]
    if {![llength $delay_cells]} {
        error "repair_hold: no HB cell in the libraries"
    }
    unset_dont_use $delay_cells
    catch {repair_timing -hold {*}$args} message options
    set_dont_use $delay_cells
    return -options $options $message
}
