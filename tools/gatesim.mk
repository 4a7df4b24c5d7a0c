# GATE-LEVEL SIMULATION
# make gatesim runs the four-state netlist testbench on the netlist of the last layout stage,
# gatesim-synth on the synthesized netlist and gatesim-rtl on the RTL, which checks the testbench itself.
# A run passes only on a zero exit code with GATES PASS on the last line of its log.

LAST_STAGE ?= $(FINAL)
GATESIM_DIR := $(BUILD)/gatesim

GATESIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_MODELS = -v $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(foreach master,$(SRAM_MASTERS),$(GATESIM_KIT)/sg13g2_sram/verilog/$(master).v) \
    $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATESIM_BENCH := tests/gates/rip_gates_tb.sv

# Every flop starts unknown, and the SRAMs hold unknown words until written. Specify blocks are off,
# because the cells' zero-delay timing checks would fire on a netlist without delays.
GATESIM_OPTIONS := -nospecify --top rip_gates_tb --seed 1

.PHONY: gatesim gatesim-synth gatesim-rtl

# $(call gate_simulate,SOURCES,FOLDER)
define gate_simulate
	mkdir -p $(2)
	printf '%s\n' $(1) $(GATESIM_MODELS) $(GATESIM_BENCH) > $(2)/files.f
	poppy sim -f $(2)/files.f $(GATESIM_OPTIONS) > $(2)/sim.log 2>&1; status=$$?; \
	    grep -m 10 'GATES FAIL' $(2)/sim.log; tail -n 1 $(2)/sim.log; \
	    test $$status -eq 0 && tail -n 1 $(2)/sim.log | grep -q '^GATES PASS'
endef

gatesim: $(BUILD)/$(LAST_STAGE).v
	$(call gate_simulate,$<,$(GATESIM_DIR)/$(LAST_STAGE))

gatesim-synth: $(BUILD)/1_synth.v
	$(call gate_simulate,$<,$(GATESIM_DIR)/1_synth)

gatesim-rtl:
	$(call gate_simulate,$(RTL),$(GATESIM_DIR)/rtl)
