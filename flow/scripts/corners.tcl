# ASAP7 views at the slow and fast corners, for the stages from the clock tree on

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

define_corners slow fast
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# The functional mode's SDC, with the test and BIST pins left free so that
# repair also sees the scan shift and BIST paths at speed. A warning while
# reading (a name that matches nothing, a missing clock) stops the stage.
proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        tee -variable messages [list read_sdc $sdc]
        if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
            error "read_constraints: $sdc gave $warning"
        }
    }
    set mode_pins [get_ports {test_mode test_scan_en bist_mode}]
    unset_case_analysis $mode_pins

    # The mode pins themselves are static in every mode but shift, where the
    # enable settles over a 10 ns cycle. They get ten cycles for setup and
    # keep their hold check on the launching edge, so only the register
    # paths behind them are held to 1 GHz.
    set_multicycle_path -setup 10 -from $mode_pins
    set_multicycle_path -hold 9 -from $mode_pins
}
