`verilator_config

lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDPARAM -file "*/rip_pkg.sv"
lint_off -rule PINCONNECTEMPTY -file "*/rip_lane.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rip_lane_merge.sv" -match "*'read_data'*"
