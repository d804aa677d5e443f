# Deliberate test fault for the hand-off views: every output's early arrival
# read 100 ps later than the timer gives it, so that the early model would
# come out later than the late one. The view script must stop.
# Usage: the environment of one Liberty view of flow/scripts/handoff_views.tcl,
#        openroad -exit tests/faults/handoff_early_model.tcl
rename get_property fault_get_property
proc get_property {args} {
    set value [fault_get_property {*}$args]
    if {[lindex $args end] in {slack_min_rise slack_min_fall} && [string is double -strict $value]} {
        return [expr {$value + 100.0}]
    }
    return $value
}
source flow/scripts/handoff_views.tcl
