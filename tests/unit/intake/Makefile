REPO := $(abspath ../../..)
LANES ?= 8
SEED ?= 1
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD ?= $(REPO)/build/intake
LANES_BUILD := $(BUILD)/unit_lanes$(LANES)

RTL := \
  $(REPO)/rtl/rip_pkg.sv \
  $(REPO)/rtl/rip_sram_1p_256x64.sv \
  $(REPO)/rtl/rip_sram_1p_256x32.sv \
  $(REPO)/rtl/rip_intake.sv \
  $(REPO)/rtl/rip_store.sv \
  $(REPO)/rtl/rip_dispatch.sv
MODELS := \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SOURCES := $(RTL) $(MODELS) tb_intake.sv

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module tb_intake

.PHONY: run test bad bad-abort bad-overflow bad-frame-end clean

run: $(LANES_BUILD)/Vtb_intake
	$(LANES_BUILD)/Vtb_intake +seed=$(SEED)

$(LANES_BUILD)/Vtb_intake: $(SOURCES)
	test -d $(SRAM_MODELS)
	mkdir -p $(LANES_BUILD)
	verilator $(VERILATOR_FLAGS) -GLANES=$(LANES) --Mdir $(LANES_BUILD) $(SOURCES)

test:
	$(MAKE) run LANES=8 SEED=1
	$(MAKE) run LANES=8 SEED=2
	$(MAKE) run LANES=4 SEED=3
	$(MAKE) run LANES=4 SEED=4

# BAD INPUTS
# Each target builds the bench on a copy of the RTL with one change and passes only if the run fails
# with the error named, and fails if the text it changes is missing or not unique.
BAD_LANES ?= 8
BAD_SEED ?= 1

# $(call copy_rtl,FOLDER)
define copy_rtl
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(RTL) $(1)/rtl/
endef

# $(call replace_text,TARGET,FOLDER,FILE,TEXT,REPLACEMENT)
define replace_text
	@found=$$(grep -F -c '$(4)' $(2)/rtl/$(3)); \
	if [ "$$found" != 1 ]; then echo "FAIL $(1): '$(4)' found $$found times in rtl/$(3), expected once"; exit 1; fi
	FROM='$(4)' TO='$(5)' perl -pi -e 's/\Q$$ENV{FROM}\E/$$ENV{TO}/' $(2)/rtl/$(3)
	@grep -F -q '$(5)' $(2)/rtl/$(3) || { echo "FAIL $(1): the line was not changed"; exit 1; }
endef

# $(call run_bad,TARGET,FOLDER,ERROR)
define run_bad
	test -d $(SRAM_MODELS)
	verilator $(VERILATOR_FLAGS) -GLANES=$(BAD_LANES) --Mdir $(2) \
	  $(addprefix $(2)/rtl/,$(notdir $(RTL))) $(MODELS) tb_intake.sv > $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; exit 1; }
	@if $(2)/Vtb_intake +seed=$(BAD_SEED) > $(2)/run.log 2>&1; then \
	  tail -n 3 $(2)/run.log; echo "FAIL $(1): the bench passed on the copy"; exit 1; \
	fi; \
	grep -m 3 '^ERROR' $(2)/run.log; \
	if ! grep -q -E '^ERROR cycle [0-9]+: $(3)' $(2)/run.log; then \
	  echo "FAIL $(1): no error matching '$(3)'"; exit 1; \
	fi
endef

bad: bad-abort bad-overflow bad-frame-end

# Release 3.1's abort level, whose rise alone was reported, loses an abort that follows an abort.
bad-abort: $(SOURCES)
	$(call copy_rtl,$(BUILD)/bad-abort)
	patch -d $(BUILD)/bad-abort -p1 --quiet < $(REPO)/tests/cases/faults/abort_after_abort_lost.patch
	$(call run_bad,bad-abort,$(BUILD)/bad-abort,frame_abort_event 0. expected 1)
	@echo "PASS bad-abort: the bench fails when an abort after an abort is lost"

# An event for every record dropped, not only the frame's first, gives more than one per frame.
bad-overflow: $(SOURCES)
	$(call copy_rtl,$(BUILD)/bad-overflow)
	$(call replace_text,bad-overflow,$(BUILD)/bad-overflow,rip_intake.sv,record_overflow_event <= !record_overflow;,record_overflow_event <= record_storable;)
	$(call run_bad,bad-overflow,$(BUILD)/bad-overflow,record_overflow_event 1. expected 0)
	@echo "PASS bad-overflow: the bench fails with an overflow event for every record dropped"

# A frame that ends with a half record still ends, and must give its frame_end.
bad-frame-end: $(SOURCES)
	$(call copy_rtl,$(BUILD)/bad-frame-end)
	$(call replace_text,bad-frame-end,$(BUILD)/bad-frame-end,rip_intake.sv,assign frame_end = in_end;,assign frame_end = in_end & ~in_abort;)
	$(call run_bad,bad-frame-end,$(BUILD)/bad-frame-end,frame_end 0. expected 1)
	@echo "PASS bad-frame-end: the bench fails when a frame ended by a half record gives no frame_end"

clean:
	rm -rf $(BUILD)
