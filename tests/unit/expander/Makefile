REPO := $(abspath ../../..)
BUILD ?= $(REPO)/build/expander/unit
SEEDS ?= 1 2 3
SCALE ?= 2

CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SOURCES := \
  $(REPO)/rtl/rip_pkg.sv \
  $(REPO)/rtl/rip_clock_gate.sv \
  $(REPO)/rtl/rip_expander_fetch.sv \
  $(REPO)/rtl/rip_expander_bitmap.sv \
  $(REPO)/rtl/rip_expander_prefix.sv \
  $(REPO)/rtl/rip_expander_output.sv \
  $(REPO)/rtl/rip_expander.sv \
  tb_expander.sv

# Uninitialized flops start at random values, so the bitmap must be cleared
# after reset for the beats to match.
VERILATOR_FLAGS := --binary --timing -j 2 --top-module tb_expander \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style

LANE_COUNTS := 8 4

.PHONY: all clean
all: $(addprefix run_,$(LANE_COUNTS))

define lane_rules
$(BUILD)/lanes$(1)/Vtb_expander: $(SOURCES)
	mkdir -p $(BUILD)/lanes$(1)
	verilator $(VERILATOR_FLAGS) -GLANES=$(1) --Mdir $(BUILD)/lanes$(1) $(SOURCES) \
	  $(REPO)/tests/unit/aon/kit.vlt -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v

run_$(1): $(BUILD)/lanes$(1)/Vtb_expander
	@for seed in $(SEEDS); do \
	  echo "LANES $(1) seed $$$$seed"; \
	  $(BUILD)/lanes$(1)/Vtb_expander +verilator+rand+reset+2 +verilator+seed+$$$$seed +scale=$(SCALE) || exit 1; \
	done
endef

$(foreach lanes,$(LANE_COUNTS),$(eval $(call lane_rules,$(lanes))))

clean:
	rm -rf $(BUILD)
