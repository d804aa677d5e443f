# Buffered tree for a static net of several thousand loads

# Electrical repair buffers such a net as a chain. The partition's
# test_scan_en passed ten BUFx24 in series and reached its last flop 1.3 ns
# after the pin at the slow corner, the top's 3.2 ns (record Release 1.2,
# first trial).
# Here the loads are split into compact groups by halving along the longer
# side, each group gets a buffer at its centre, and the buffers are grouped
# again in the same way until few enough are left for the net's own driver.

# Points are lists of {iterm x y}. Groups hold at most limit points.
proc split_points {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_points [lrange $sorted $half end] $limit]]
}

proc build_fanout_tree {net_name prefix} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "fanout_tree: no net $net_name"
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "fanout_tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no position"
            }
            lappend points [list $iterm $x $y]
        }
    }
    set load_count [llength $points]

    # Leaves of 16 loads on a BUFx4, then BUFx8 levels of 8 each
    set limit 16
    set master BUFx4_ASAP7_75t_L
    set level 0
    set lines {}
    while {[llength $points] > 8} {
        set groups [split_points $points $limit]
        set next {}
        set index 0
        foreach group $groups {
            set xs [lmap point $group {lindex $point 1}]
            set ys [lmap point $group {lindex $point 2}]
            set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
            set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
            set name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set group_net [odb::dbNet_create $block ${name}_net]
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            [$buffer findITerm Y] connect $group_net
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        lappend lines [format "fanout_tree: %s level %d, %d %s for %d loads" $net_name $level \
            [llength $groups] $master [llength $points]]
        set points $next
        set limit 8
        set master BUFx8_ASAP7_75t_L
        incr level
    }
    foreach point $points {
        set iterm [lindex $point 0]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $net
        }
    }
    global_connect
    lappend lines [format "fanout_tree: %s drives %d tree inputs, %d loads in all" $net_name [llength $points] $load_count]
    return $lines
}

# The net that a port reaches through its port buffers alone
proc port_fanout_net {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return [$net getName]
}
