# Pin edges: engine n above partition n, command and APB west, rasterizer east, test and clock south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition columns and the strip's top, from the placed partitions
set strip_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "reorder_part"} continue
    set box [$inst getBBox]
    regexp {^u_part(\d)$} [$inst getName] -> n
    set part_span($n) [format "%.3f-%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    if {$strip_top eq "" || [$box yMin] < $strip_top} {
        set strip_top [$box yMin]
    }
}
set strip_span [format "0-%.3f" [expr {$strip_top / double($dbu)}]]

set groups [dict create west {} east {} south {} engine0 {} engine1 {} engine2 {} engine3 {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^eng([0-3])_} $name -> n]} {
        dict lappend groups engine$n $name
    } elseif {[regexp {^(cmd|apb)_} $name]} {
        dict lappend groups west $name
    } elseif {[regexp {^rast_} $name]} {
        dict lappend groups east $name
    } elseif {[regexp {^(test_|clk$|rst_n$)} $name]} {
        dict lappend groups south $name
    } else {
        error "pins: port $name belongs to no edge"
    }
}
dict for {group names} $groups {
    if {![llength $names]} {
        error "pins: no port for the $group group"
    }
}

foreach n {0 1 2 3} {
    set_io_pin_constraint -pin_names [dict get $groups engine$n] -region top:$part_span($n)
}
set_io_pin_constraint -pin_names [dict get $groups west] -region left:$strip_span
set_io_pin_constraint -pin_names [dict get $groups east] -region right:$strip_span
set_io_pin_constraint -pin_names [dict get $groups south] -region bottom:*
