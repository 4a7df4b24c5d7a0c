# CLOCKS

create_clock -name clk -period 6.451 [get_ports clk]

# reg_clk is written as exactly twice the clk period, 1 ps under its 12.903 ns limit. With 12.903 the
# timer finds edges 1 ps apart after two clk cycles and times every crossing against that.
create_clock -name reg_clk -period 12.902 [get_ports reg_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.040 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, once the tree is built.

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# Neighbor bus and bitmap stream
set neighbor_inputs [get_ports {bus_in_data[*] bus_in_valid pix_tready}]
set neighbor_outputs [get_ports {bus_out_data[*] bus_out_valid pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$clk_outside -max 2.6 $neighbor_inputs
set_input_delay {*}$clk_outside -min 0.0 $neighbor_inputs
set_output_delay {*}$clk_outside -max 2.6 $neighbor_outputs
set_output_delay {*}$clk_outside -min 0.0 $neighbor_outputs
set_load 0.020 $neighbor_outputs

# Object stream
set object_inputs [get_ports {obj_tdata[*] obj_tvalid obj_tlast obj_tuser}]
set_input_delay {*}$clk_outside -max 3.2 $object_inputs
set_input_delay {*}$clk_outside -min 0.0 $object_inputs
set_output_delay {*}$clk_outside -max 3.2 [get_ports obj_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports obj_tready]

# Core reset
# rst_n has no budget, so it is an asynchronous input into its two synchronizers. Its paths are bounded
# to one clk period, without the clock tree, and have no hold check.
set_max_delay 6.451 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Register port and power control
set register_inputs [get_ports {reg_rst_n reg_awaddr[*] reg_awvalid reg_wdata[*] reg_wstrb[*] reg_wvalid
                                reg_bready reg_araddr[*] reg_arvalid reg_rready pwr_rail_good}]
set register_outputs [get_ports {reg_awready reg_wready reg_bresp[*] reg_bvalid reg_arready reg_rdata[*]
                                 reg_rresp[*] reg_rvalid reg_irq pwr_rail_on}]
set_input_delay {*}$reg_clk_outside -max 6.4 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 6.4 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $register_outputs

# Test ports
# Each gets 40% of the period of its chain's clock. Chain 17 is the always-on chain on reg_clk.
set clk_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                 scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                 scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$clk_outside -max 2.581 $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_outside -max 2.581 $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs
set_input_delay {*}$reg_clk_outside -max 5.161 [get_ports {scan_in[17]}]
set_input_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$reg_clk_outside -max 5.161 [get_ports {scan_out[17]}]
set_output_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_out[17]}]
