# CLOCKS

# Both clocks shift at 25 MHz and stay timed together, as in functional use.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PORTS

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: clamps open, rail request held and reset synchronizers bypassed, as on the tester.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.040 [all_outputs]

# PORT BUDGETS
# Every port gets 40% of the 40 ns shift period, against the clock of its interface.

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# clk interfaces and chains 0 to 16
set clk_inputs [get_ports {rst_n obj_tdata[*] obj_tvalid obj_tlast obj_tuser pix_tready bus_in_data[*] bus_in_valid
                           scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                           scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                           scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set clk_outputs [get_ports {obj_tready pix_tdata[*] pix_tvalid pix_tlast pix_tuser bus_out_data[*] bus_out_valid
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                            scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$clk_outside -max 16.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 16.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# reg_clk interfaces and chain 17
set reg_clk_inputs [get_ports {reg_rst_n reg_awaddr[*] reg_awvalid reg_wdata[*] reg_wstrb[*] reg_wvalid
                               reg_bready reg_araddr[*] reg_arvalid reg_rready pwr_rail_good scan_in[17]}]
set reg_clk_outputs [get_ports {reg_awready reg_wready reg_bresp[*] reg_bvalid reg_arready reg_rdata[*]
                                reg_rresp[*] reg_rvalid reg_irq pwr_rail_on scan_out[17]}]
set_input_delay {*}$reg_clk_outside -max 16.0 $reg_clk_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $reg_clk_inputs
set_output_delay {*}$reg_clk_outside -max 16.0 $reg_clk_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $reg_clk_outputs
