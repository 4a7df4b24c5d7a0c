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

.PHONY: all run lint bad bad-irq-rise bad-irq-late bad-write-alone bad-ready-valid bad-ready-held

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

# BAD INPUTS
# Each target runs the bench on a copy of the RTL with one patch applied and passes only if the run
# fails with the check named.
# $(call bad_run,TARGET,PATCH,CHECK)
define bad_run
	rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)/rtl
	cp $(AON_RTL) $(BUILD)/$(1)/rtl/
	patch -d $(BUILD)/$(1) -p1 --quiet < $(2)
	verilator --binary $(VERILATOR_FLAGS) --top-module tb_aon --Mdir $(BUILD)/$(1) \
	  tb_aon.sv $(addprefix $(BUILD)/$(1)/rtl/,$(notdir $(AON_RTL))) -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v \
	  > $(BUILD)/$(1)/build.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/build.log; exit 1; }
	@if $(BUILD)/$(1)/Vtb_aon > $(BUILD)/$(1)/run.log 2>&1; then \
	  tail -n 3 $(BUILD)/$(1)/run.log; echo "FAIL $(1): the bench passed on the copy"; exit 1; \
	fi; \
	grep -m 3 '^FAIL' $(BUILD)/$(1)/run.log; \
	if ! grep -q -E '^FAIL [0-9]+: .*$(3)' $(BUILD)/$(1)/run.log; then \
	  echo "FAIL $(1): no failed check matching '$(3)'"; exit 1; \
	fi; \
	echo "PASS $(1): the bench fails on $(notdir $(2))"
endef

bad: bad-irq-rise bad-irq-late bad-write-alone bad-ready-valid bad-ready-held

bad-irq-rise:
	$(call bad_run,$@,bad/irq_set_on_rise.patch,an event at the edge of a clear after an earlier event leaves the bit set)

bad-irq-late:
	$(call bad_run,$@,bad/irq_set_registered.patch,cleared at the edge after the set)

bad-write-alone:
	$(call bad_run,$@,$(REPO)/tests/cases/faults/write_channel_alone_dropped.patch,W first.*with one channel held: awready 1 wready 1)

bad-ready-valid:
	$(call bad_run,$@,bad/ready_from_valid.patch,readies [01]+ follow the valids)

bad-ready-held:
	$(call bad_run,$@,bad/ready_while_held.patch,AW first.*with one channel held: awready 1 wready 1)
