REPO := $(abspath ../../..)
BUILD ?= $(REPO)/build/aon
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

AON_RTL := \
  $(REPO)/rtl/rip_reset_sync.sv \
  $(REPO)/rtl/rip_clock_gate.sv \
  $(REPO)/rtl/rip_clamp.sv \
  $(REPO)/rtl/rip_bus_pipe.sv \
  $(REPO)/rtl/rip_regs.sv \
  $(REPO)/rtl/rip_power_seq.sv \
  $(REPO)/rtl/rip_aon.sv

VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -j 2

.PHONY: all run lint

all: run lint

run:
	mkdir -p $(BUILD)/tb_aon
	verilator --binary $(VERILATOR_FLAGS) --top-module tb_aon --Mdir $(BUILD)/tb_aon \
	  tb_aon.sv $(AON_RTL) -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v
	$(BUILD)/tb_aon/Vtb_aon

# Whole top with the kit's cell and SRAM models, at both lane counts
lint:
	for lanes in 4 8; do \
	  verilator --lint-only --timing --timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	    +define+FUNCTIONAL kit.vlt -GLANES=$$lanes --top-module epidote_rip \
	    $(REPO)/rtl/rip_pkg.sv $(filter-out $(REPO)/rtl/rip_pkg.sv,$(wildcard $(REPO)/rtl/*.sv)) \
	    -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v \
	    -v $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    -v $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    -v $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	    -v $(SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	    -v $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v || exit 1; \
	done
