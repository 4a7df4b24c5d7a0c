ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane/unit
SEEDS ?= 1 2
FRAMES ?= 24

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANE_RTL := \
  $(ROOT)/rtl/rip_pkg.sv \
  $(ROOT)/rtl/rip_lane_fifo.sv \
  $(ROOT)/rtl/rip_lane_edge_path.sv \
  $(ROOT)/rtl/rip_lane_edge.sv \
  $(ROOT)/rtl/rip_lane_merge.sv \
  $(ROOT)/rtl/rip_lane.sv \
  $(ROOT)/rtl/rip_sram_2p_256x32.sv
SOURCES := $(LANE_RTL) \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb_rip_lane.sv

# LANES_LANE
CONFIGS := 8_0 8_5 8_7 4_3

VERILATOR_FLAGS := --binary --timing -j 2 --top-module tb_rip_lane +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

.PHONY: all lint clean
all: lint $(addprefix run_,$(CONFIGS))

lint:
	for lanes in 8 4; do \
	  verilator --lint-only -Wall --top-module rip_lane -GLANES=$$lanes -GLANE=3 +define+FUNCTIONAL lint.vlt \
	    $(LANE_RTL) $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v || exit 1; \
	done

define config_rules
$(BUILD)/$(1)/Vtb_rip_lane: $(SOURCES)
	mkdir -p $(BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) -GLANES=$(word 1,$(subst _, ,$(1))) -GLANE=$(word 2,$(subst _, ,$(1))) \
	  --Mdir $(BUILD)/$(1) $(SOURCES)

run_$(1): $(BUILD)/$(1)/Vtb_rip_lane
	@for seed in $(SEEDS); do \
	  echo "seed $$$$seed"; \
	  $(BUILD)/$(1)/Vtb_rip_lane +verilator+seed+$$$$seed +frames=$(FRAMES) || exit 1; \
	done
endef

$(foreach config,$(CONFIGS),$(eval $(call config_rules,$(config))))

clean:
	rm -rf $(BUILD)
