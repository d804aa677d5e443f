# scamper_top, scan shift mode, with its port budgets (ps, fF)

# Core clock, shifted at 100 MHz by the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has only a typical view, so its arcs and checks get a 10% derate at every corner.
# OpenSTA derates setup checks by the late factor and hold checks by the early one.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan muxes select the chain, the reset pins bypass the synchronizers and
# clock gates pass every edge while shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]

# Clock crossings. No chain mixes clocks, and the functional crossings stay
# asynchronous toggle handshakes behind a sync_2ff, bounded to one core
# period without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Core reset. The tester holds rst_n high through every shift cycle, so its
# release never meets a shift edge. Its recovery is bounded to one shift
# period, as a crossing, and it has no removal check. The scan shift
# testbench asserts that rst_n stays high while test_scan_en is high.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the registers' mean clock arrival. The tester holds
# every port to 4 ns, and APB keeps its own 5 ns.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_chain_inputs [get_ports {test_scan_in[16]}]
set apb_chain_outputs [get_ports {test_scan_out[16]}]
set core_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match apb_* $name] || $name in {clk test_scan_in[16]}} continue
    lappend core_inputs $port
}
set core_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match apb_* $name] || $name eq {test_scan_out[16]}} continue
    lappend core_outputs $port
}

set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$apb_outside -max 4000 $apb_chain_inputs
set_input_delay {*}$apb_outside -min 0 $apb_chain_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_chain_outputs
set_output_delay {*}$apb_outside -min 0 $apb_chain_outputs
