# Slow and fast views of the cells, the register file and the partition, for the top's stages from the clock tree on

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

define_corners slow fast
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# The functional mode's SDC, with the test and BIST pins left free so that
# repair also sees the shift and BIST paths at speed. A warning while
# reading stops the stage.
proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        tee -variable messages [list read_sdc $sdc]
        if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
            error "read_constraints: $sdc gave $warning"
        }
    }
    set test_pins [get_ports {test_mode test_scan_en test_bist_mode}]
    unset_case_analysis $test_pins

    # The three pins are static in every mode, so their own paths have no
    # setup check at 1 GHz. Without this the scan enable's tree to 6,000
    # flops and the partitions fails the 500 ps budget by up to 300 ps and
    # repair chases it. Hold from the pins stays.
    set_false_path -setup -from $test_pins

    # With test_mode free, rst_n also reaches every register's reset through
    # the bypass that only shift mode uses, so it takes the shift mode's
    # bound here. Timed at 1 ns these paths read up to -141.8 ps at global
    # routing and held half of the TNS that repair went after.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]

    # Partition inputs. Flat timing derates the partition's own clock tree
    # late and its input paths early by 5%, which its views leave out, and
    # missed hold by 1.8 ps from eng2_bat_credit into u_part2 (record Release
    # 1.0). The partitions' clock pins therefore take 10% of the fast view's
    # longest insertion delay as extra hold uncertainty here, so that hold
    # repair puts delay on the input paths ahead of the partition pins.
    set margin [expr {0.1 * [view_clock_tree_path $::env(PART_FAST_LIB) max]}]
    set_clock_uncertainty -hold [expr {8.0 + $margin}] [get_pins u_part*/clk]
}

# The partition view's min or max clock tree path on clk, rising, in ps
proc view_clock_tree_path {lib_file type} {
    set file [open $lib_file r]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "view_clock_tree_path: $lib_file has no clk pin"
    }
    set clock_pin [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $clock_pin -> delay]} {
        error "view_clock_tree_path: $lib_file has no ${type}_clock_tree_path on clk"
    }
    return $delay
}

# Extraction rules' resistance for the power layers, which the platform leaves at zero
proc set_power_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
