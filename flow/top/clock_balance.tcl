# Clock balance of the partitions against the top's registers, shared by the
# clock-tree and routing stages. Arrivals come from ::clock_arrival, which
# the constraints load for the port budgets.

# Partition insertion delay at one corner, in ps, midway between the
# earliest and latest register in its view
proc view_insertion {lib_file} {
    return [expr {([view_clock_tree_path $lib_file min] + [view_clock_tree_path $lib_file max]) / 2}]
}

# Mean arrival of the top's own registers on clk at one corner, in ps
proc register_mean {corner} {
    return [expr {[dict get [lindex [::clock_arrival::measure clk] 2] $corner] * 1e12}]
}

# Rising arrival at one pin and corner, in ps
proc pin_arrival {name corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# Mean rising arrival over clock pins at one corner, in ps
proc mean_pin_arrival {names corner} {
    return [expr {[tcl::mathop::+ {*}[lmap name $names {pin_arrival $name $corner}]] / double([llength $names])}]
}

# One BUFx4 between one or more clock pins of a net and that net, which it
# returns. The caller estimates the parasitics again.
proc delay_clock_pin {iterms name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block ${name}_net]
    $delayed_net setSigType CLOCK
    set feed [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $delayed_net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed_net
    global_connect
    return $buffer
}

# How far each partition's registers (the clk pin's arrival plus the view's
# insertion delay) run ahead of the mean of the top's registers at one
# corner, in ps
proc partition_lags_at {corner partition_names insertion} {
    set mean [register_mean $corner]
    set lags [dict create]
    foreach name $partition_names {
        dict set lags $name [expr {$mean - [pin_arrival $name/clk $corner] - $insertion}]
    }
    return $lags
}

# The same lags and the register mean, each the mean of the slow and fast
# corner's figures
proc partition_lags_both {partition_names insertion} {
    set slow [partition_lags_at slow $partition_names [dict get $insertion slow]]
    set fast [partition_lags_at fast $partition_names [dict get $insertion fast]]
    set lags [dict create]
    foreach name $partition_names {
        dict set lags $name [expr {([dict get $slow $name] + [dict get $fast $name]) / 2}]
    }
    return $lags
}

# Delay buffers for the lags of partition_lags_both, as a list of the lags,
# the count ahead of the register tree, and a dict from partition to its
# count. Where a partition runs later than the registers, the register tree
# takes whole buffers for the latest, up to root_cap, and every partition
# then takes whole buffers for what it lacks, up to partition_cap.
proc balance_counts {partition_names insertion buffer_delay root_cap partition_cap} {
    set lags [partition_lags_both $partition_names $insertion]
    set latest [tcl::mathfunc::min {*}[dict values $lags]]
    set root_count 0
    if {$latest < -$buffer_delay / 2} {
        set root_count [expr {min(round(-$latest / $buffer_delay), $root_cap)}]
    }
    set counts [dict create]
    dict for {name lag} $lags {
        set lack [expr {$lag + $root_count * $buffer_delay}]
        if {$lack >= $buffer_delay / 2} {
            dict set counts $name [expr {min(round($lack / $buffer_delay), $partition_cap)}]
        }
    }
    return [list $lags $root_count $counts]
}

proc register_mean_both {} {
    return [expr {([register_mean slow] + [register_mean fast]) / 2}]
}

# The Nth delay buffer ahead of a partition's clk pin, placed in a row under
# the pin
proc delay_partition {name label step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set iterm [[$block findInst $name] findITerm clk]
    set pin_box [$iterm getBBox]
    delay_clock_pin $iterm $label \
        [expr {[$pin_box xMin] + (2 + $step) * $dbu}] [expr {[$pin_box yMin] - 5 * $dbu}]
}

# The Nth delay buffer ahead of the register tree, beside its input
proc delay_register_tree {root_iterm label step} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set root_box [[$root_iterm getInst] getBBox]
    delay_clock_pin $root_iterm $label \
        [expr {[$root_box xMin] + (2 + $step) * $dbu}] [expr {[$root_box yMin] + 2 * $dbu}]
}

# The net behind the clk port's buffer, which feeds the spine and the
# register tree
proc clock_source_net {} {
    set buffer [[ord::get_db_block] findInst clock_port_buffer]
    if {$buffer eq "NULL"} {
        error "clock_balance: the clk port has no clock_port_buffer"
    }
    return [[$buffer findITerm Y] getNet]
}

# The register tree's input on the clock source net: the one load there that
# is not a partition's spine buffer
proc register_tree_input {} {
    set inputs {}
    foreach iterm [[clock_source_net] getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_spine_* [[$iterm getInst] getName]]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "clock_balance: clk feeds [llength $inputs] loads besides the spine, not the register tree alone"
    }
    return [lindex $inputs 0]
}

# One line a partition: its registers' arrival against the top's mean, in ps
proc partition_balance_lines {partition_names insertion stage} {
    set lines {}
    foreach corner {slow fast} {
        set mean [register_mean $corner]
        set entries {}
        foreach name $partition_names {
            lappend entries [format "%s %+.1f" $name \
                [expr {[pin_arrival $name/clk $corner] + [dict get $insertion $corner] - $mean}]]
        }
        lappend lines [format "%s: %-4s register mean %.1f ps, partitions against it: %s" $stage $corner $mean [join $entries {, }]]
    }
    return $lines
}

# The hand-off loop's registers by the clock net that feeds them and by
# whether a port's path also starts or ends at them: a dict from {net
# on_port} to a dict from instance name to CLK iterm
proc loop_groups {} {
    set groups [dict create]
    dict for {name entry} [loop_registers] {
        set inst [[sta::sta_to_db_pin [lindex $entry 1]] getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set groups [list [[$iterm getNet] getName] [lindex $entry 0]] [$inst getName] $iterm
    }
    if {![dict size $groups]} {
        error "clock_balance: no top register on the hand-off loop has a connected CLK pin"
    }
    return $groups
}

# The centre of a group's registers, in database units
proc group_centre {members} {
    set xs {}
    set ys {}
    foreach iterm [dict values $members] {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Where the loop registers aim at the slow corner: a dict from on_port (0 or
# 1) to ps, after the register mean. Off port paths 40 ps plus any extra the
# caller gives; on port paths 25 ps, inside the 50 ps port skew.
proc loop_aims {mean extra} {
    return [dict create 0 [expr {$mean + 40.0 + $extra}] 1 [expr {$mean + 25.0}]]
}

# A loop group's mean clock arrival at one corner, in ps
proc group_arrival {members corner} {
    return [mean_pin_arrival [lmap name [dict keys $members] {string cat $name /CLK}] $corner]
}
