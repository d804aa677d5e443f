# Chain ordering and port buffers, shared by the partition's and the top's stitching

# Centre of a list of {name x y} flops
proc centroid {flops} {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        set x [expr {$x + [lindex $flop 1]}]
        set y [expr {$y + [lindex $flop 2]}]
    }
    return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Nearest neighbour from a start point
proc nearest_order {flops x y} {
    set result {}
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend result $flop
        set flops [lreplace $flops $best $best]
        lassign [lrange $flop 1 2] x y
    }
    return $result
}

# A placed buffer of the given master
proc port_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
