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
        set file [open $sdc]
        set text [read $file]
        close $file
        set sdc_read $sdc
        if {[regsub -all {\[at_mean_arrival } $text {[flow_mean_arrival } text]} {
            set copy [file tempfile sdc_read flow_[file tail $sdc]]
            puts -nonewline $copy $text
            close $copy
        }
        set ::flow_reference_lines {}
        tee -variable messages [list read_sdc $sdc_read]
        if {$sdc_read ne $sdc} {
            file delete $sdc_read
        }
        foreach line $::flow_reference_lines {
            puts $line
        }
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
    # A pin's uncertainty replaces the clock's for both checks, and a check
    # that the pin leaves unset gets none, so setup keeps the clock's 30 ps
    # (the functional SDC's) by name.
    set margin [expr {0.1 * [view_clock_tree_path $::env(PART_FAST_LIB) max]}]
    set_clock_uncertainty -setup 30 [get_pins u_part*/clk]
    set_clock_uncertainty -hold [expr {8.0 + $margin}] [get_pins u_part*/clk]

    # Hand-off loop, first half: pair_ready and last_pair from the
    # partitions' registers to the merge's. Flat timing read this half 10.7
    # ps below the top's sign-off through the views in release 1.0 (-7.6
    # against +3.1 ps) and 9.5 ps below the views on the extracted routes of
    # the release 1.1 closure build (-26.9 against -17.4 ps), and the
    # detailed router's spread between builds was 1.5 ps. The registers that
    # those pins reach therefore take 15 ps of setup uncertainty beyond the
    # clock's, so that repair leaves flat timing that margin; hold keeps
    # the clock's 8 ps.
    set loop_pins [lmap entry [dict values [loop_registers]] {lindex $entry 1}]
    set_clock_uncertainty -setup 45 $loop_pins
    set_clock_uncertainty -hold 8 $loop_pins
}

# The port budgets' reference register, which the sign-off SDC's
# at_mean_arrival picks as the register nearest the mean arrival, chosen
# here with the clock wires estimated from placement. The stages read their
# constraints right after the database, and without parasitics the choice
# rested on pin loads alone: in the first release 1.1 build the routing
# stage's reference register took the clock 30.1 ps before the one that
# sign-off picked on the extracted wires (726.5 against 756.6 ps, slow), so
# every input budget read 30 ps short at the slow corner and long at the
# fast one. Hold repair then put five buffers (140 ps slow) on
# eng2_prim_valid, whose hold sign-off found 59 ps over at the fast corner,
# and its setup missed by 12.9 ps in sign-off. The budgets can't be read
# again once set, because OpenSTA can't replace an input delay that has a
# reference pin. With placement estimates, on the same database, the choice
# came 16.5 ps after sign-off's (773.1 ps), so the routing stage reads its
# constraints on global-route wires and sets ::flow_keep_parasitics, which
# leaves the session's parasitics as they are. Before the tree the clocks
# are ideal and the budgets count from the clock edge, as in sign-off.
proc flow_mean_arrival {clock} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        if {!([info exists ::flow_keep_parasitics] && $::flow_keep_parasitics)} {
            estimate_parasitics -placement
        }
    }
    set words [at_mean_arrival $clock]
    if {[llength $words] == 4} {
        lappend ::flow_reference_lines [format "read_constraints: %s budgets count from %s" $clock [get_full_name [lindex $words 3]]]
    }
    return $words
}

# The hand-off loop's top registers: every register that a partition's
# pair_ready or last_pair pin reaches, as a dict from instance name to a
# pair: whether a port's path also starts or ends there (so that port skew
# binds it, test pins and the reset aside), and the clock pin
proc loop_registers {} {
    set quiet_ports {clk apb_pclk rst_n test_mode test_scan_en test_bist_mode}
    set registers [dict create]
    foreach pin [get_fanout -from [get_pins {u_part*/pair_ready u_part*/last_pair}] -endpoints_only] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} continue
        # Registers only: the partitions and the register files are macros
        if {[string match {reorder_part*} [get_property $cell ref_name]]
            || [string match {fake*} [get_property $cell ref_name]]} continue
        set on_port 0
        set clock_pin ""
        foreach cell_pin [get_pins -of_objects $cell] {
            set direction [get_property $cell_pin direction]
            if {[get_property $cell_pin is_register_clock]} {
                set clock_pin $cell_pin
                continue
            } elseif {$direction eq "input"} {
                set ends [get_fanin -to $cell_pin -startpoints_only]
            } elseif {$direction eq "output"} {
                set ends [get_fanout -from $cell_pin -endpoints_only]
            } else {
                continue
            }
            foreach end $ends {
                if {[get_property $end is_port] && [get_full_name $end] ni $quiet_ports} {
                    set on_port 1
                }
            }
        }
        if {$clock_pin eq ""} continue
        dict set registers $name [list $on_port $clock_pin]
    }
    if {![dict size $registers]} {
        error "loop_registers: no top register is reached from the partitions' pair_ready or last_pair"
    }
    return $registers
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
