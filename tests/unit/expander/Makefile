REPO := $(abspath ../../..)
BUILD ?= $(REPO)/build/expander/unit
SEEDS ?= 1 2 3 4
SCALE ?= 2
THREADS ?= 2

CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT := $(REPO)/tests/unit/aon/kit.vlt -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v

# The expander's files are taken by pattern, so a new split of the RTL needs no edit here.
EXPANDER := $(sort $(wildcard $(REPO)/rtl/rip_expander*.sv))
RTL := $(REPO)/rtl/rip_pkg.sv $(REPO)/rtl/rip_clock_gate.sv $(EXPANDER)
BENCH := $(REPO)/model/rip_model_pkg.sv $(CURDIR)/tb_expander.sv

# Flops start at random values and the simulation is two-state, so the
# power-up check shows that no unknown value reaches the stream.
VERILATOR_FLAGS := --binary --timing -j $(THREADS) --top-module tb_expander \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style
RUN_FLAGS := +verilator+rand+reset+2 +scale=$(SCALE)

LANE_COUNTS := 8 4

.PHONY: all bad bad-drain clean
all: $(addprefix run_,$(LANE_COUNTS))

ifeq ($(EXPANDER),)
$(error no rtl/rip_expander*.sv found)
endif

define lane_rules
$(BUILD)/lanes$(1)/Vtb_expander: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/lanes$(1)
	verilator $(VERILATOR_FLAGS) -GLANES=$(1) --Mdir $(BUILD)/lanes$(1) $(RTL) $(BENCH) $(KIT)

# Every seed runs even after a failure, and the target fails at the end.
run_$(1): $(BUILD)/lanes$(1)/Vtb_expander
	@failed=""; \
	for seed in $(SEEDS); do \
	  echo "LANES $(1) seed $$$$seed"; \
	  $(BUILD)/lanes$(1)/Vtb_expander +verilator+seed+$$$$seed $(RUN_FLAGS) || failed="$$$$failed $$$$seed"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "FAIL LANES=$(1) seeds$$$$failed"; exit 1; fi
endef

$(foreach lanes,$(LANE_COUNTS),$(eval $(call lane_rules,$(lanes))))

# BAD INPUT
# A store window one slot short drops bits 126 and 127 of every dense word,
# so the bench must fail on it. The target fails if the line to change is
# missing or not unique, or if the bench passes.
BAD := $(BUILD)/bad
BAD_LANES ?= 8
BAD_SEED ?= 1
WINDOW_19 := ^[[:space:]]*localparam[[:space:]]+int[[:space:]]+WINDOW_SLOTS[[:space:]]*=[[:space:]]*19[[:space:]]*;
WINDOW_18 := ^[[:space:]]*localparam[[:space:]]+int[[:space:]]+WINDOW_SLOTS[[:space:]]*=[[:space:]]*18[[:space:]]*;

bad: $(RTL) $(BENCH)
	rm -rf $(BAD) && mkdir -p $(BAD)/rtl
	cp $(RTL) $(BAD)/rtl/
	@found=$$(cat $(BAD)/rtl/rip_expander*.sv | grep -E -c '$(WINDOW_19)'); \
	if [ "$$found" != 1 ]; then \
	  echo "FAIL bad: 'localparam int WINDOW_SLOTS = 19;' found $$found times in rtl/rip_expander*.sv, expected once"; \
	  exit 1; \
	fi
	sed -E -i '/$(WINDOW_19)/s/=([[:space:]]*)19/=\118/' $(BAD)/rtl/rip_expander*.sv
	@changed=$$(cat $(BAD)/rtl/rip_expander*.sv | grep -E -c '$(WINDOW_18)'); \
	if [ "$$changed" != 1 ]; then echo "FAIL bad: the window line was not changed"; exit 1; fi
	verilator $(VERILATOR_FLAGS) -GLANES=$(BAD_LANES) --Mdir $(BAD) \
	  $(addprefix $(BAD)/rtl/,$(notdir $(RTL))) $(BENCH) $(KIT) > $(BAD)/build.log 2>&1 \
	  || { tail -n 20 $(BAD)/build.log; echo "FAIL bad: the changed RTL did not build"; exit 1; }
	@if $(BAD)/Vtb_expander +verilator+seed+$(BAD_SEED) $(RUN_FLAGS) > $(BAD)/run.log 2>&1; then \
	  tail -n 5 $(BAD)/run.log; echo "FAIL bad: the bench passed with a window of 18 slots"; exit 1; \
	fi; \
	grep -m 5 '^ERROR' $(BAD)/run.log; \
	if ! grep -q '^FAIL LANES' $(BAD)/run.log; then \
	  tail -n 5 $(BAD)/run.log; echo "FAIL bad: the bench stopped without its verdict"; exit 1; \
	fi; \
	grep '^FAIL LANES' $(BAD)/run.log; \
	echo "PASS bad: the bench fails with a window of 18 slots"

# A design that sees drain_req seven cycles late lets a line start after a
# request in beats 52 to 58 and reaches idle too late, so the drain checks
# must fail on it.
bad-drain: $(BUILD)/lanes$(BAD_LANES)/Vtb_expander
	@if $(BUILD)/lanes$(BAD_LANES)/Vtb_expander +verilator+seed+$(BAD_SEED) $(RUN_FLAGS) +drain_delay=7 \
	    > $(BUILD)/bad-drain.log 2>&1; then \
	  tail -n 5 $(BUILD)/bad-drain.log; echo "FAIL bad-drain: the bench passed with drain_req seven cycles late"; exit 1; \
	fi; \
	for message in 'started [0-9]* cycles after a drain request at beat' 'drain not idle 75 cycles'; do \
	  if ! grep -q "$$message" $(BUILD)/bad-drain.log; then \
	    echo "FAIL bad-drain: no error matching '$$message'"; exit 1; \
	  fi; \
	  grep -m 1 "$$message" $(BUILD)/bad-drain.log; \
	done; \
	echo "PASS bad-drain: the drain checks fail with drain_req seven cycles late"

clean:
	rm -rf $(BUILD)
