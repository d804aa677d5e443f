# ASAP7 views for the OpenROAD stages, read where the platform keeps them

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# The mode's SDC files. A warning while reading them (a name that matches
# nothing, a missing clock) stops the stage.
proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        tee -variable messages [list read_sdc $sdc]
        if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
            error "read_constraints: $sdc gave $warning"
        }
    }
}
