# scamper_top floorplan: die, partitions, FIFO macros, rows, taps, pins and port buffers
source flow/scripts/platform.tcl
set top_dir $::env(TOP_DIR)
file mkdir $top_dir/floorplan

read_verilog $top_dir/synth.v
link_design $::env(DESIGN)
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}

source flow/scripts/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Partitions and FIFO macros, found by their masters
set partitions [dict create]
set fifo_macros [dict create]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        reorder_part { dict set partitions [$inst getName] $inst }
        fakeregfile_128x64 { dict set fifo_macros [$inst getName] $inst }
    }
}
if {[lsort [dict keys $partitions]] ne {u_part0 u_part1 u_part2 u_part3}} {
    error "floorplan: partitions are [lsort [dict keys $partitions]], not u_part0 to u_part3"
}
set fifo_names {}
foreach row {0 1} {
    foreach slice {0 1} {
        lappend fifo_names u_state_fifo.u_row${row}_slice$slice.u_macro
    }
}
if {[lsort [dict keys $fifo_macros]] ne $fifo_names} {
    error "floorplan: register file macros are [lsort [dict keys $fifo_macros]], not the four state FIFO slices"
}

# Die. The partitions stand in a row with 6 um channels and 2.5 um at each
# end, the die is twice as wide as it is tall, and the strip takes the height
# left under the partitions and the 5 um north margin. A strip under 54 um
# widens the die instead. At 41.3 um global routing overflowed along the
# partitions' south edge, where about 700 pins a partition escape into the
# strip beside the 790 wires that run its length. At 45.4 um the FIFO macros
# (33.6 um tall, M1 to M4 blocked) left 9.6 um of every layer above them and
# M6 alone across them: about 780 horizontal tracks, against 776 nets that
# crossed the east pair in global routing. Routing cleared that only by
# detours, one register clock net running 545 um round u_part0 for 54 um of
# pins (record Top level, wider strip). At 54 um the gap above the macros is
# 18.2 um and the cut about 1,170 tracks.
set part_master [$db findMaster reorder_part]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set channel 6.0
set end_margin 2.5
set north_margin 5.0
set strip_min 54.0

# Partition origins sit on a 0.432 um grid, so that their M5 pins meet the
# top's M5 tracks and their edges the placement sites.
set grid 0.432
set row_height 0.27
set pitch [expr {ceil(($part_width + $channel) / $grid) * $grid}]
set width [expr {ceil((3 * $pitch + $part_width + 2 * $end_margin) / $grid) * $grid}]
set height [expr {$width / 2.0}]
if {$height - $north_margin - $part_height < $strip_min + $row_height} {
    set width [expr {ceil(2.0 * ($north_margin + $part_height + $strip_min + $row_height) / $grid) * $grid}]
    set height [expr {$width / 2.0}]
}
set first_x [expr {round(($width - 3 * $pitch - $part_width) / 2.0 / $grid) * $grid}]

# Core margins of two rows keep the edge rails' vias inside the die. The
# partition row's south edge lies on a row boundary.
set margin 0.54
set part_y [expr {$margin + floor(($height - $north_margin - $part_height - $margin) / $row_height) * $row_height}]
# Global routing cuts the die into gcells of 0.57 um from the origin. The
# gcell row that holds the partitions' south-edge pins must lie mostly in the
# strip. Otherwise the obstruction leaves it no capacity, and every route to
# those pins, broadcast trunks included, overflows there.
set gcell 0.57
while {fmod($part_y, $gcell) < 0.3} {
    set part_y [expr {$part_y + $row_height}]
}
set strip $part_y
set channel_width [expr {$pitch - $part_width}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, strip %.2f um, north margin %.2f um, channels %.3f um" \
    $part_width $part_height $width $height $strip [expr {$height - $part_y - $part_height}] $channel_width]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions, u_part<n> under engine n's pins
foreach n {0 1 2 3} {
    set inst [dict get $partitions u_part$n]
    set x [expr {$first_x + $n * $pitch}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($part_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: u_part%d at %.3f %.3f" $n $x $part_y]
}

# No rows across the partition row. The channels carry power only and the ends
# are too narrow to use, so nothing is placed beside the partitions.
set band_low [expr {round($part_y * $dbu)}]
set band_high [expr {round(($part_y + $part_height) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
        odb::dbRow_destroy $row
    }
}

# State FIFO macros at the west end of the strip, in one row beside the
# input zone of the cmd_ and apb_ pins, because two stacked (67.2 um) would not
# fit the strip. Each row pair stands back to back with pins outward: the west
# pair faces the input zone and shares a band with the east pair, which faces
# the strip's logic. At the east end the macros left the 528-bit rast_ bus
# and the read chain about 1,000 horizontal tracks to cross them, and global
# routing overflowed there. Here only the 128-bit word read crosses the strip.
# Origins sit on the 2.16 um grid of the rows and M4 tracks.
set macro_width 8.36
set site_width 0.054
set fifo_grid 2.16
set fifo_band 10.8
set input_zone 15.12
set west_x [expr {ceil(($margin + $input_zone) / $site_width) * $site_width}]
set fifo_places [dict create \
    u_state_fifo.u_row0_slice0.u_macro [list $west_x R0] \
    u_state_fifo.u_row0_slice1.u_macro [list [expr {$west_x + $macro_width}] MY] \
    u_state_fifo.u_row1_slice0.u_macro [list [expr {$west_x + 2 * $macro_width + $fifo_band}] R0] \
    u_state_fifo.u_row1_slice1.u_macro [list [expr {$west_x + 3 * $macro_width + $fifo_band}] MY]]
dict for {name place} $fifo_places {
    lassign $place x orient
    set x [expr {ceil($x / $site_width) * $site_width}]
    set inst [dict get $fifo_macros $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($fifo_grid * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $fifo_grid $orient]
}

# Taps, with rows cut 1.08 um around the macros to keep their pins reachable
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 1.08 -halo_width_y 1.08

# Pins by edge, placed again once the cells are placed
source flow/top/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# Port buffers. buffer_ports leaves out ports under case analysis and clocks,
# so the test pins that reach the partitions get theirs by insert_buffer. clk
# gets its tree instead.
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
set inserted 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk"} continue
    set part_pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "reorder_part"} {
            lappend part_pins [get_pins [$iterm getName /]]
        }
    }
    if {[llength $part_pins]} {
        set name [regsub -all {\W} [$bterm getName] _]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $part_pins \
            -buffer_name port_buffer_$name -net_name port_net_$name
        incr inserted
    }
}
puts "floorplan: $inserted port buffers added by insert_buffer"

# No port but clk may reach a partition pin unbuffered
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "reorder_part"} {
            error "floorplan: port [$bterm getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] without a buffer"
        }
    }
}

# The buffers stand on their pins, off the rows, until global placement moves them
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        $inst setPlacementStatus NONE
    }
}

tee -file $top_dir/floorplan/design_area.txt {report_design_area}
write_db $top_dir/floorplan.odb
