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

.PHONY: all lint bad clean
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

# BAD INPUT
# An event at every span dropped, not only the frame's first, must fail the bench, which then reports
# the pulse outside the rise of the level. The target fails if the line it changes is missing.
BAD := $(BUILD)/bad
EVENT_RISE := overflow_event <= !overflow;
EVENT_EVERY := overflow_event <= out_valid;

bad: $(SOURCES)
	rm -rf $(BAD) && mkdir -p $(BAD)/rtl
	cp $(LANE_RTL) $(BAD)/rtl/
	@found=$$(grep -F -c '$(EVENT_RISE)' $(BAD)/rtl/rip_lane_merge.sv); \
	if [ "$$found" != 1 ]; then echo "FAIL bad: '$(EVENT_RISE)' found $$found times in rtl/rip_lane_merge.sv, expected once"; exit 1; fi
	FROM='$(EVENT_RISE)' TO='$(EVENT_EVERY)' perl -pi -e 's/\Q$$ENV{FROM}\E/$$ENV{TO}/' $(BAD)/rtl/rip_lane_merge.sv
	verilator $(VERILATOR_FLAGS) -GLANES=8 -GLANE=0 --Mdir $(BAD) $(addprefix $(BAD)/rtl/,$(notdir $(LANE_RTL))) \
	  $(filter-out $(LANE_RTL),$(SOURCES)) > $(BAD)/build.log 2>&1 || { tail -n 20 $(BAD)/build.log; exit 1; }
	@if $(BAD)/Vtb_rip_lane +verilator+seed+1 +frames=$(FRAMES) > $(BAD)/run.log 2>&1; then \
	  tail -n 3 $(BAD)/run.log; echo "FAIL bad: the bench passed with an event at every dropped span"; exit 1; \
	fi; \
	grep -m 3 '^ERROR' $(BAD)/run.log; \
	if ! grep -q '^ERROR at cycle [0-9]*: overflow_event 1, expected 0' $(BAD)/run.log; then \
	  echo "FAIL bad: no error on an event outside the rise of the level"; exit 1; \
	fi; \
	echo "PASS bad: the bench fails with an event at every dropped span"

clean:
	rm -rf $(BUILD)
