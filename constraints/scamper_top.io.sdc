# scamper_top port budgets in function and BIST, read after the mode's clock file (ps, fF)

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Core reset. Its bound is set in the mode file, and the arrival here is what
# that bound counts from.
set_input_delay {*}$core_outside 0 [get_ports rst_n]

# Engine links, north edge
set engine_inputs [get_ports {eng*_bat_credit eng*_prim_valid eng*_prim_data* eng*_prim_seq* eng*_prim_last eng*_prim_empty}]
set engine_outputs [get_ports {eng*_bat_valid eng*_bat_data* eng*_bat_seq* eng*_prim_ready}]
set_input_delay {*}$core_outside -max 500 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 500 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# Command input, west edge
set command_inputs [get_ports {cmd_valid cmd_kind cmd_data*}]
set_input_delay {*}$core_outside -max 450 $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max 450 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Rasterizer output, east edge
set raster_outputs [get_ports {rast_valid rast_kind rast_lane_valid* rast_data* rast_seq*}]
set_input_delay {*}$core_outside -max 400 [get_ports rast_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rast_ready]
set_output_delay {*}$core_outside -max 400 $raster_outputs
set_output_delay {*}$core_outside -min 0 $raster_outputs

# APB, west edge, apb_presetn included
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test pins at speed. Chains 0 to 15 shift on clk and chain 16 on apb_pclk.
set core_test_inputs [get_ports {test_mode test_scan_en test_bist_mode test_bist_start}]
set core_test_outputs [get_ports {test_bist_done test_bist_fail}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_test_inputs [get_ports "test_scan_in\[$chain\]"]
    lappend core_test_outputs [get_ports "test_scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 500 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 500 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$apb_outside -max 500 [get_ports {test_scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {test_scan_in[16]}]
set_output_delay {*}$apb_outside -max 500 [get_ports {test_scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {test_scan_out[16]}]
