# reorder_part, scan shift mode (ps, fF)

# Core clock, shifted at 100 MHz by the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Scan muxes select the chain and clock gates pass every edge while shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]
