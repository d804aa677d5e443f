# scamper_top global placement and placed timing at the slow corner
source flow/scripts/platform.tcl
set top_dir $::env(TOP_DIR)
set report_dir $top_dir/place
file mkdir $report_dir
read_db $top_dir/pdn.odb
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(PLACE_DONT_USE)

# Constraints must reach every endpoint before anything is placed. check_setup
# returns nothing, so its report is read back.
tee -quiet -file $report_dir/check_setup.txt {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks}
set file [open $report_dir/check_setup.txt r]
set findings {}
set open_scan_inputs 0
foreach line [split [read $file] \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line] || [string trim $line] eq ""} continue
    set pin_name [string trim $line]
    set inst_name [string map {\[ \\[ \] \\]} [file dirname $pin_name]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {[file tail $pin_name] eq "SI" && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
    }
    lappend findings $pin_name
}
close $file
if {[llength $findings]} {
    error "place: check_setup reports [llength $findings] findings, first [lindex $findings 0]"
}
puts "place: $open_scan_inputs scan inputs wait for stitching"

# Cells first, pins then follow them within their edges
set density 0.60
global_placement -skip_io -density $density
source flow/top/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# Routability-driven, because global routing overflowed where the strip's
# long wires meet the partitions' south-edge pins
global_placement -timing_driven -routability_driven -density $density

# One tie cell for each tied pin, beside it. Synthesis left one TIEHIx1 for
# the FIFO macros' wmask_in and reset_control's set and data pins, 272 pins,
# and the routed top had up to 895.6 ps of slew on that net (record Top
# level, wider strip). repair_design does not buffer tie nets. The one
# TIELOx1 drives only the test_scan_out ports, which the scan stage rewires,
# deleting that tie cell.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# Electrical repair, one setup pass, and legal positions. Wires are cut at
# 100 um: placement buffers that drove longer wires along the strip came out
# of routing with up to 467 ps of slew.
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup -setup_margin 0 -max_passes 2

# Port buffers beside their pins. The top's Liberty model counts the wire
# between a port and its buffer as a load on the buffer alone, without the
# wire's resistance, and came out 27.8 ps optimistic against flat timing at
# rast_data[206], whose buffer drove a long wire to the pin (record Release
# 1.1). Each buffer that a port connects to alone stands just inside its
# pin, and the short net between them is kept from repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk apb_pclk}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} continue
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - [$master getWidth] - $dbu)}]
    set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - [$master getHeight] - $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
    incr moved
}
puts "place: $moved port buffers beside their pins"
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $top_dir/place.odb.tmp

# Reports
tee -file $report_dir/timing.txt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/timing.txt {report_tns -digits 1}
tee -append -file $report_dir/timing.txt {report_worst_slack -min -digits 1}
tee -quiet -file $report_dir/setup_paths.txt {report_checks -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
# The handoff loop, head pointer to the partitions' read enables. tee fails
# on a report_checks that names pins, so this one is redirected.
report_checks -path_delay max -to [get_pins u_part*/rd_en] -group_path_count 4 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/handoff_paths.txt
tee -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage -verbose}

# Worst endpoints with logic depth (cells between the launching and capturing
# registers) and the wire: the distance from start to end and the sum of the
# wire delays
proc pin_location {pin} {
    if {[get_property $pin is_port]} {
        lassign [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getFirstPinLocation] found x y
        return [list $x $y]
    }
    return [[[sta::sta_to_db_pin $pin] getInst] getLocation]
}
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1] {
    set cells {}
    set wire 0.0
    set previous_arrival ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne "" && ![get_property $pin is_port]
            && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous_arrival}]
        }
        set previous_arrival $arrival
        if {[get_property $pin is_port]} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set depth [expr {[llength [lsort -unique $cells]] - 1}]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lassign [pin_location $start] x0 y0
    lassign [pin_location $end] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    lappend rows [list [get_property $path_end slack] $depth $distance $wire \
        [get_full_name $start] [get_full_name $end]]
}
set file [open $report_dir/worst_paths.txt w]
puts $file [format "%-8s %-6s %-9s %-9s %-50s %s" slack depth distance wire startpoint endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 29] {
    puts $file [format "%-8.1f %-6d %-9.1f %-9.1f %-50s %s" {*}$row]
}
close $file

# Own cells, rows and utilization of the strip and north margin, and Vt mix
set counts [dict create L 0 SL 0 R 0]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set file [open $report_dir/vt_mix.txt w]
dict for {flavour count} $counts {
    puts $file [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file

set file [open $report_dir/summary.txt w]
puts $file [format "place-top: %d cells of the top's own (taps aside), %.0f um2 in %.0f um2 of rows, %.1f%% of the rows" \
    $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts $file [format "place-top: setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $file

file rename -force $top_dir/place.odb.tmp $top_dir/place.odb
