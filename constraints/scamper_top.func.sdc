# scamper_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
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

# Test pins held off: scan muxes, reset bypasses and clock-gate test enables
# select the function path, and the BIST muxes hand the macros to the logic.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
set_case_analysis 0 [get_ports test_bist_mode]

# BIST select. bist_mode changes only when no macro port is used in the
# next cycle: a launch waits for the fence and an idle block, and the first
# BIST access follows two cycles later. A finish waits until every BIST engine
# is done, and the fence keeps the function stopped after it. At that first
# edge the macros ignore their pins, so the paths from bist_mode through the
# BIST muxes have two cycles. Both mux inputs of each enable are low then, so
# the enables hold low while the select settles. An assertion in
# reorder_part and in state_fifo checks this in every run of the bench on
# the RTL.
set_multicycle_path 2 -setup -from [get_cells {bist_mode$_SDFF_PN0_}]
set_multicycle_path 1 -hold -from [get_cells {bist_mode$_SDFF_PN0_}]

# Clock crossings. clk and apb_pclk are asynchronous. Every crossing is a
# toggle handshake or a held register behind a sync_2ff, so the path is
# bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Core reset. rst_n is asynchronous at the pin and, while test_mode is 0, only
# clears the core reset synchronizer, so its recovery is bounded like a
# crossing and it has no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
