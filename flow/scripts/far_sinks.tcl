# Far sinks of the clock tree, shared by both levels. The caller has built
# the tree and sets report_dir.
#
# The builder clustered two output FIFO registers of the top, each far from
# the rest of its clock gate's registers, into leaves whose buffers stood 70
# and 55 um away (sink to driver, along x and y). Routed, the 70 um leaf
# carried 24.5 fF of wire and gave 99.5 ps of clock slew at the typical
# corner, against 60 ps, at its register (record Top level, second closure
# build). Every other leaf reaches its sinks within 40 um. A register more
# than 40 um from its leaf buffer moves to the nearest leaf buffer of the
# same tree, found by tracing both up through the builder's buffers
# (clkbuf_*) to the cell that roots the tree, if that buffer is nearer.
# Clock gates stay where the builder put them. Traced through every buffer,
# the register tree and the gates' tree had one root, and the move put a
# payload clock gate of the output FIFO (60.6 um from its leaf) on a leaf of
# the register tree: it took the clock 70 ps late, and its 64 rast_data
# registers came out 71.6 ps after the mean against the 50 ps port skew
# limit (record Top level, fourth closure build). In the partition the
# builder put eight bat_gap flops on a gated leaf 63 um from its buffer, with
# 113 ps of clock slew (record Release 1.1.1, first build).
proc clock_root {inst} {
    while {[string match clkbuf_* [$inst getName]]} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
    }
    return [$inst getName]
}
# A sequential cell that drives a clock net, such as an integrated clock gate
proc clock_gate {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc pin_distance {a b} {
    lassign [$a getAvgXY] - ax ay
    lassign [$b getAvgXY] - bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set leaf_drivers [dict create]
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
                  && ![clock_gate [$iterm getInst]]} {
            lappend registers $iterm
        }
    }
    if {$driver eq "" || [llength $registers] == 0
        || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    set root [clock_root [$driver getInst]]
    dict lappend leaf_drivers $root $driver
    foreach iterm $registers {
        if {[pin_distance $iterm $driver] > 40.0} {
            lappend far_sinks [list $iterm $driver $root]
        }
    }
}
set far_lines {}
set far_leaves {}
foreach far $far_sinks {
    lassign $far iterm driver root
    set best $driver
    foreach candidate [dict get $leaf_drivers $root] {
        if {[pin_distance $iterm $candidate] < [pin_distance $iterm $best]} {
            set best $candidate
        }
    }
    set line [format "cts: far sink %s, %.1f um from %s" [[$iterm getInst] getName] \
        [pin_distance $iterm $driver] [[$driver getInst] getName]]
    if {$best ne $driver} {
        $iterm disconnect
        $iterm connect [$best getNet]
        append line [format ", moved to %s at %.1f um" [[$best getInst] getName] [pin_distance $iterm $best]]
    } else {
        append line ", no nearer leaf of its tree"
    }
    if {[pin_distance $iterm $best] > 40.0 && [lsearch -exact $far_leaves $best] < 0} {
        lappend far_leaves $best
    }
    lappend far_lines $line
}

# A leaf that still has a sink over 40 um away moves to the centre of its
# sinks. The builder leaves a leaf buffer at its branch point, which can be
# at one end of its sinks: the payload gate's leaf that drove rast_data[0]
# stood at the west end of its six registers, 48.3 um from the farthest,
# which saw 64.3 ps of clock slew at the typical corner against 60 ps (record
# Top level, fifth closure build). From the centre the longest wire is about
# half as long, and the rest of the distance is driven by the leaf's parent.
proc farthest_sink {output} {
    set distance 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set distance [expr {max($distance, [pin_distance $iterm $output])}]
        }
    }
    return $distance
}
foreach output $far_leaves {
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
    }
    set before [farthest_sink $output]
    set leaf [$output getInst]
    set box [$leaf getBBox]
    $leaf setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$box getDX]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$box getDY]) / 2}]
    lappend far_lines [format "cts: leaf %s moved to the centre of its sinks, farthest sink %.1f um (was %.1f um)" \
        [$leaf getName] [farthest_sink $output] $before]
}
lappend far_lines "cts: [llength $far_sinks] registers more than 40 um from their leaf buffer"
set file [open $report_dir/far_sinks.txt w]
puts $file [join $far_lines \n]
close $file
puts [join $far_lines \n]
