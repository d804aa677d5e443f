# scamper_top clock trees, macro and partition clock taps, and timing repair at both corners
source flow/top/corners.tcl
source flow/scripts/reports.tcl
source flow/top/clock_balance.tcl
set top_dir $::env(TOP_DIR)
set report_dir $top_dir/cts
file mkdir $report_dir
read_db $top_dir/scan.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_power_layer_rc
set_dont_use $::env(PLACE_DONT_USE)

# The trees run on M5, which has under half the resistance that the
# platform assumes for clock wires
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set insertion [dict create slow [view_insertion $::env(PART_SLOW_LIB)] fast [view_insertion $::env(PART_FAST_LIB)]]
puts [format "cts: partition insertion delay %.1f ps slow, %.1f ps fast" [dict get $insertion slow] [dict get $insertion fast]]

# Macro and partition clock pins off the trees. The builder would put them on
# a macro tree of their own, which clocked the FIFO macros well before the
# registers and the partitions after them. Each is hung on the register
# tree below instead.
set taps [dict create]
set partition_pins [dict create]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { set pins {rclk wclk} }
        reorder_part { set pins {clk} }
        default { continue }
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {[[$iterm getNet] getName] ne "clk"} {
            error "cts: [$inst getName]/$pin is not on clk"
        }
        $iterm disconnect
        if {[[$inst getMaster] getName] eq "reorder_part"} {
            dict set partition_pins [$inst getName] $iterm
        } else {
            dict lappend taps $inst $iterm
        }
    }
}

# Register trees on clk and apb_pclk
# Tree buffers stay off the partitions and macros, so that legalizing does
# not throw them to the far side of a block
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -obstruction_aware
set_propagated_clock [all_clocks]

source flow/scripts/far_sinks.tcl
estimate_parasitics -placement

# Partition spine. A partition's own tree takes its insertion delay from the
# clk pin (about 105 ps at the fast corner in the routed partition's views),
# which is more than the top's tree leaves between its root and its
# registers. So the partitions hang on a spine of their own from the clk
# port, one BUFx12 under each partition's clk pin driving that pin and the
# next, and the register tree is delayed behind the port until the
# partitions' registers line up with the top's.
set clock_port_net [$block findNet clk]

# Port buffer. The clk port drove the spine's first buffers and the register
# tree's root delay chain over about 100 um (41 fF, 141 ps of slew), so one
# BUFx12 beside the port now drives them and the port sees only its input.
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_port_buffer]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {[[$block getCoreArea] yMin] + $dbu}]
$port_buffer setPlacementStatus PLACED
set buffered_net [odb::dbNet_create $block clock_port_buffered]
$buffered_net setSigType CLOCK
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $buffered_net
    }
}
[$port_buffer findITerm A] connect $clock_port_net
[$port_buffer findITerm Y] connect $buffered_net
global_connect
set clock_port_net $buffered_net
# The tree's root buffer, the only load on the clk port net so far
set root_iterm [register_tree_input]
set spine_source $clock_port_net
foreach name [lsort [dict keys $partition_pins]] {
    set iterm [dict get $partition_pins $name]
    set pin_box [$iterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_spine_buffer_$name]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 3 * $dbu}]
    $buffer setPlacementStatus PLACED
    set spine_net [odb::dbNet_create $block clock_spine_$name]
    $spine_net setSigType CLOCK
    # u_part1's buffer hangs on the clk port net, like u_part0's, and not on
    # u_part0's spine net: that link ran through the 5 um between the state
    # FIFO macros and the partition row, where global routing gave it 500 um
    # of detour and over 300 ps (record Top level, first route)
    if {$name eq "u_part1"} {
        set spine_source $clock_port_net
    }
    [$buffer findITerm A] connect $spine_source
    [$buffer findITerm Y] connect $spine_net
    $iterm connect $spine_net
    set spine_source $spine_net
}
global_connect

# Each partition but the last on the spine gets delay buffers ahead of its
# pin, up to the last one's arrival
estimate_parasitics -placement
set partition_names [lsort [dict keys $partition_pins]]
set latest [tcl::mathfunc::max {*}[lmap name $partition_names {pin_arrival $name/clk fast}]]
set delay_count 0
foreach name $partition_names {
    set step 0
    while {[pin_arrival $name/clk fast] < $latest - 8.0 && $step < 12} {
        delay_partition $name clock_spine_delay_${name}_$step $step
        estimate_parasitics -placement
        incr step
        incr delay_count
    }
}

# Register tree delay: buffers between the clk port and the tree's root
# until the mean register arrival reaches the partitions' registers
set tree_delay 0
while {[register_mean fast] < $latest + [dict get $insertion fast] - 5.0 && $tree_delay < 16} {
    delay_register_tree $root_iterm clock_root_delay_$tree_delay $tree_delay
    estimate_parasitics -placement
    incr tree_delay
}
puts [format "cts: partition spine arrival %.1f ps fast with %d delay buffers, register tree delayed by %d buffers to a mean of %.1f ps fast" \
    $latest $delay_count $tree_delay [register_mean fast]]

# Ungated nets of the clk tree, found from the root through buffers alone
set tree_nets {}
set pending [list [$root_iterm getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        # The builder's dummy loads are buffers with no output net
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
            lappend pending $output_net
        }
    }
}

# Each tap gets a clock buffer of its own beside its pins. The FIFO macros
# aim 30 ps before the registers' mean at the fast corner, which gives their
# inputs the hold margin and the read path more time.
set lead [dict create]
set reach [dict create]
foreach inst [dict keys $taps] {
    set name [string map {. _} [$inst getName]]
    set box [$inst getBBox]
    set pin_box [[lindex [dict get $taps $inst] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # Both clock pins of a macro load 50 fF. A BUFx4 gave them 105 ps and
    # 162 ps of slew, a BUFx12 about a third of each.
    set master BUFx12_ASAP7_75t_L
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set location [list [expr {[$box xMin] - 2 * $dbu}] $y]
    } else {
        set location [list [expr {[$box xMax] + $dbu}] $y]
    }
    dict set lead $inst 30.0
    # Within 80 um of the west-end FIFO macros no tree net ran 30 ps ahead of
    # the registers' mean, and three of the four came out on the mean. The
    # upper tree levels lie farther off, toward the middle of the strip.
    dict set reach $inst [expr {200 * $dbu}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_tap_buffer_$name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block clock_tap_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach iterm [dict get $taps $inst] {
        $iterm connect $clock_net
    }
    dict set tap_buffers $inst [list $buffer {*}$location]
}
global_connect

# Each tap is hung on the tree net that brings it nearest its target
# without passing it. The candidates are the nets whose load nearest the tap,
# plus 15 ps for the tap buffer, arrives before the target. They are tried
# latest first and measured, because the wire from a far net adds its own
# delay: judged on the nearest load alone, one tap came out 35 ps after the
# registers' mean. The first that is in time stands. With only the latest
# eight tried, u_row0_slice1 stood on the mean, 4.3 ps early at the fast
# corner against the planned 30 ps (record Release 1.1). BUFx4 delay buffers
# then go ahead of the tap buffer until its pins reach the target within
# half a buffer.
set buffer_delay 15.0
estimate_parasitics -placement
set mean [register_mean fast]
dict for {inst entry} $tap_buffers {
    lassign $entry buffer x y
    set pin_name [$inst getName]/[[[lindex [dict get $taps $inst] 0] getMTerm] getName]
    set target [expr {$mean - [dict get $lead $inst]}]
    set candidates {}
    foreach net $tree_nets {
        set nearest ""
        set nearest_distance [dict get $reach $inst]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load_box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x)
                + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} continue
        set arrival [expr {[pin_arrival [[$nearest getInst] getName]/[[$nearest getMTerm] getName] fast] + $buffer_delay}]
        if {$arrival <= $target} {
            lappend candidates [list $net $arrival]
        }
    }
    if {![llength $candidates]} {
        error "cts: no ungated tree net within reach of $pin_name arrives before its target"
    }
    set input [$buffer findITerm A]
    set best ""
    set best_arrival Inf
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        $input connect [lindex $candidate 0]
        estimate_parasitics -placement
        set arrival [pin_arrival $pin_name fast]
        $input disconnect
        if {$arrival < $best_arrival} {
            set best [lindex $candidate 0]
            set best_arrival $arrival
        }
        if {$arrival <= $target + 3.0} {
            set best [lindex $candidate 0]
            break
        }
    }
    $input connect $best
}

set tap_delays 0
dict for {inst entry} $tap_buffers {
    lassign $entry buffer x y
    set pin_name [$inst getName]/[[[lindex [dict get $taps $inst] 0] getMTerm] getName]
    set step 0
    while {$step < 10} {
        estimate_parasitics -placement
        set target [expr {[register_mean fast] - [dict get $lead $inst]}]
        if {[pin_arrival $pin_name fast] >= $target - 6.5} break
        delay_clock_pin [$buffer findITerm A] clock_tap_delay_[string map {. _} [$inst getName]]_$step \
            [expr {$x + (2 + $step) * $dbu * ($x < [[$inst getBBox] xMin] ? -1 : 1)}] [expr {$y + $dbu}]
        incr step
        incr tap_delays
    }
}
puts "cts: $tap_delays delay buffers ahead of the FIFO macro taps"
estimate_parasitics -placement

# Hand-off loop. pair_ready and last_pair leave registers in the partitions
# and end at the merge's head registers across the strip, and flat timing
# missed that half of the loop by 7.6 ps at the slow corner, where the
# partitions' registers take the clock later than the top's (record Release
# 1.0). The other half, from head and read_ok through rd_en into the
# partitions, kept 163 ps through the views. Every top register that a
# pair_ready or last_pair pin reaches therefore takes the clock after the
# registers' mean at the slow corner: the registers of each leaf get a
# BUFx4 of their own beside them, and more BUFx4 ahead of it until their
# mean arrival comes within 6 ps of the aim. At 25 ps after the mean the
# closure build of release 1.1 still read -26.9 ps in flat timing on this
# half before repair, so registers that no port's path touches aim at 40
# ps. Those that a port's path also starts or ends at (read_ok and slots
# take rast_ready) stay at 25 ps, inside the 50 ps port skew.
set loop_aims [loop_aims [register_mean slow] 0.0]
set loop_groups [loop_groups]
set loop_lines {}
set loop_index 0
dict for {group members} $loop_groups {
    lassign $group net_name on_port
    set loop_target [dict get $loop_aims $on_port]
    lassign [group_centre $members] x y
    set before [group_arrival $members slow]
    set kind [expr {$on_port ? "on a port path" : "off port paths"}]
    if {$before >= $loop_target - 6.0} {
        lappend loop_lines [format "cts: loop leaf %s, %d registers %s at %.1f ps slow, left alone" \
            $net_name [dict size $members] $kind $before]
        continue
    }
    set buffer [delay_clock_pin [dict values $members] loop_clock_buffer_$loop_index $x $y]
    set step 0
    while 1 {
        estimate_parasitics -placement
        set arrival [group_arrival $members slow]
        if {$arrival >= $loop_target - 6.0 || $step >= 6} break
        delay_clock_pin [$buffer findITerm A] loop_clock_delay_${loop_index}_$step \
            [expr {$x + (2 + $step) * $dbu}] [expr {$y + $dbu}]
        incr step
    }
    lappend loop_lines [format "cts: loop leaf %s, %d registers %s from %.1f to %.1f ps slow (aim %.1f), %d delay buffers" \
        $net_name [dict size $members] $kind $before $arrival $loop_target [expr {$step + 1}]]
    incr loop_index
}
lappend loop_lines [format "cts: loop registers aim at %.1f ps slow off port paths and %.1f ps on them, %d leaves delayed" \
    [dict get $loop_aims 0] [dict get $loop_aims 1] $loop_index]
set file [open $report_dir/loop_skew.txt w]
puts $file [join $loop_lines \n]
close $file
puts [join $loop_lines \n]

# Legal positions for the tree and tap buffers
detailed_placement

# Constraints again, now that the port budgets can count from the trees
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Electrical and timing repair at both corners
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set file [open $report_dir/summary.txt w]
write_corner_slack $file cts
set mean_slow [register_mean slow]
set mean_fast [register_mean fast]
puts $file [format "cts: clk register arrival, mean %.1f ps slow, %.1f ps fast" $mean_slow $mean_fast]
set apb_means [lindex [::clock_arrival::measure apb_pclk] 2]
puts $file [format "cts: apb_pclk register arrival, mean %.1f ps slow, %.1f ps fast" \
    [expr {[dict get $apb_means slow] * 1e12}] [expr {[dict get $apb_means fast] * 1e12}]]
dict for {name iterm} $partition_pins {
    dict set taps [$block findInst $name] [list $iterm]
}
dict for {inst iterms} $taps {
    set name [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]
    set slow [pin_arrival $name slow]
    set fast [pin_arrival $name fast]
    if {[[$inst getMaster] getName] eq "reorder_part"} {
        set slow [expr {$slow + [dict get $insertion slow]}]
        set fast [expr {$fast + [dict get $insertion fast]}]
        set name "$name + insertion"
    }
    puts $file [format "cts: %-44s %6.1f ps slow, %6.1f ps fast (%+.1f, %+.1f against the registers)" $name \
        $slow $fast [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
}
close $file

tee -file $report_dir/skew.txt {report_clock_skew -digits 1}
tee -quiet -file $report_dir/setup_paths.txt {report_checks -path_delay max -scenes slow -group_path_count 10 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
tee -quiet -file $report_dir/hold_paths.txt {report_checks -path_delay min -scenes fast -group_path_count 10 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
tee -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage -verbose}

write_db $top_dir/cts.odb
