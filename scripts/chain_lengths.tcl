# Scan chain lengths from the stitching lists, as plusargs for the shift testbench
# Usage: tclsh scripts/chain_lengths.tcl TOP_CHAINS PART_CHAINS
lassign $argv top_list part_list

proc read_chains {file} {
    set chains [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] < 3 || ![string is integer [lindex $line 0]] || ![string is integer [lindex $line 1]]} {
            error "chain_lengths: $file: cannot read '$line'"
        }
        dict lappend chains [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    return $chains
}

set part_chains [read_chains $part_list]
set top_chains [read_chains $top_list]
if {[dict size $top_chains] != 17} {
    error "chain_lengths: $top_list has [dict size $top_chains] chains, 17 expected"
}

# Each top chain is its own flops, then at most one partition chain at the end
set plusargs {}
dict for {chain members} [lsort -integer -stride 2 -index 0 $top_chains] {
    set length 0
    set position 0
    set partition ""
    foreach member $members {
        if {[lindex $member 0] != $position} {
            error "chain_lengths: chain $chain lists position [lindex $member 0] where $position was expected"
        }
        incr position
        if {[llength $member] == 3} {
            if {$partition ne ""} {
                error "chain_lengths: chain $chain passes more than one partition chain"
            }
            set partition [lrange $member 1 2]
            set part_chain [lindex $member 2]
            if {![dict exists $part_chains $part_chain]} {
                error "chain_lengths: chain $chain names partition chain $part_chain, which $part_list lacks"
            }
            incr length [llength [dict get $part_chains $part_chain]]
        } elseif {$partition ne ""} {
            error "chain_lengths: chain $chain has top flops after its partition chain"
        } else {
            incr length
        }
    }
    lappend plusargs "+length_$chain=$length"
}
puts [join $plusargs " "]
