REPO := $(abspath ../../..)
LANES ?= 8
SEED ?= 1
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD := $(REPO)/build/intake/unit_lanes$(LANES)

SOURCES := \
  $(REPO)/rtl/rip_pkg.sv \
  $(REPO)/rtl/rip_sram_1p_256x64.sv \
  $(REPO)/rtl/rip_sram_1p_256x32.sv \
  $(REPO)/rtl/rip_intake.sv \
  $(REPO)/rtl/rip_store.sv \
  $(REPO)/rtl/rip_dispatch.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  tb_intake.sv

.PHONY: run test clean

run: $(BUILD)/Vtb_intake
	$(BUILD)/Vtb_intake +seed=$(SEED)

$(BUILD)/Vtb_intake: $(SOURCES)
	test -d $(SRAM_MODELS)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL -GLANES=$(LANES) --top-module tb_intake \
	  --Mdir $(BUILD) $(SOURCES)

test:
	$(MAKE) run LANES=8 SEED=1
	$(MAKE) run LANES=8 SEED=2
	$(MAKE) run LANES=4 SEED=3
	$(MAKE) run LANES=4 SEED=4

clean:
	rm -rf $(BUILD)
