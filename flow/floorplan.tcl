# reorder_part floorplan: outline, macros, pins, taps and scan flops
source flow/scripts/platform.tcl
set part_dir $::env(PART_DIR)
file mkdir $part_dir/floorplan

read_verilog $part_dir/synth.v
link_design $::env(DESIGN)
read_constraints

source flow/scripts/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline. The core holds the scan netlist, its taps and the macros at 56%
# utilization, in the plan's 81 by 124 um proportion.
set utilization 0.56
set aspect [expr {124.0 / 81.0}]
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "floorplan: expected eight macros, found [llength $macros]"
}

# Taps: an endcap at each end of a row segment (two segments beside the
# macros), and a tap every 25 um in every other row
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$width * $aspect}]
set tap_count [expr {2 * $height / $row_height + 2 * 70.0 / $row_height \
    + $height / $row_height * $width / 50.0}]
set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
set width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {round($width * $aspect / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um" \
    $cell_area $macro_area $width $height]

# Two rows of margin keep the edge rails' vias inside the die
set margin 0.54
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros. Four columns of two across the southern half: the west column
# mirrored with pins east, two columns back to back in the middle, and the
# east column with pins west. Bank 0 lies around the west band and bank 1
# around the east band. Origins sit on the 2.16 um grid shared by the rows and
# the M4 tracks, so that every macro pin lands on a track. The columns stand
# one grid step above the south edge because the pin placer takes no slot
# where a macro touches the edge, and the south edge needs all of its slots.
set macro_width 8.36
set macro_height 33.6
set grid 2.16
set band [expr {($width - 4 * $macro_width) / 2.0}]
set middle_x [expr {floor(($macro_width + $band) / $site_width) * $site_width}]
set column_x [list $margin [expr {$margin + $middle_x}] \
    [expr {$margin + ceil(($middle_x + $macro_width) / $site_width) * $site_width}] \
    [expr {$margin + floor(($width - $macro_width) / $site_width) * $site_width}]]
set column_orient {MY R0 MY R0}
set row_y [list $grid [expr {$grid + ceil($macro_height / $grid) * $grid}]]

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^u_buffer\.u_bank([01])_slice([0-3])\.} $name -> bank slice]} {
        error "floorplan: macro $name is not a reorder buffer slice"
    }
    set column [expr {2 * $bank + $slice / 2}]
    set x [lindex $column_x $column]
    set y [lindex $row_y [expr {$slice % 2}]]
    $inst setOrient [lindex $column_orient $column]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y [lindex $column_orient $column]]
}

# Macros inside the core, on the site grid and clear of each other
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0
        || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
        error "floorplan: [$inst getName] is off the site grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Taps, with rows cut 1.08 um around the macros to keep their pins reachable
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 1.08 -halo_width_y 1.08

# Pins on their sides, placed again once the cells are placed
source flow/scripts/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

tee -file $part_dir/floorplan/design_area.txt {report_design_area}
write_db $part_dir/floorplan.odb
