# SIMULATION

SIM_DIR ?= build/sim
SIM_SEED ?= 1
TEST ?= workload
SIM_TESTS := workload reset_core reset_reg reset_min power backpressure overflow edges frames commands light registers

SIM_RTL := rtl/rip_pkg.sv $(filter-out rtl/rip_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := $(BENCH_MODEL) $(BENCH_PACKAGE) $(BENCH_TOP)
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_MODELS := $(addprefix $(SIM_SRAMS)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# The SRAM models carry timing checks that fire on zero-delay RTL, so specify blocks are off.
SIM_OPTIONS := -nospecify --top epidote_rip_tb --seed $(SIM_SEED)

# A run passes only on a zero exit code with BENCH PASS as the last line of its log.
# $(call sim_run,TEST)
sim_run = poppy sim -f $(SIM_DIR)/files.f $(SIM_OPTIONS) +test=$(1) > $(SIM_DIR)/$(1).log 2>&1; \
    status=$$?; printf '%-16s %s\n' $(1) "$$(tail -n 1 $(SIM_DIR)/$(1).log)"; \
    test $$status -eq 0 && tail -n 1 $(SIM_DIR)/$(1).log | grep -qx 'BENCH PASS'

.PHONY: sim sim-all model-check

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_BENCH) tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' $(SIM_RTL) -v $(SIM_CELLS)/sg13g2_stdcell.v -v $(SIM_CELLS)/sg13g2_udp.v $(SIM_SRAM_MODELS) \
	    $(SIM_BENCH) > $@

# make sim TEST=reset_core SEED=2
sim: $(SIM_DIR)/files.f
	@$(call sim_run,$(TEST))

sim-all: $(SIM_DIR)/files.f
	@failed=0; \
	for test in $(SIM_TESTS); do \
	    { $(call sim_run,$$test); } || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(SIM_TESTS)) runs failed"; \
	test $$failed -eq 0

# REFERENCE MODEL

model-check: $(BENCH)/done
	mkdir -p $(SIM_DIR)
	poppy sim rtl/rip_pkg.sv $(BENCH_MODEL) tests/unit/model/rip_model_check.sv --top rip_model_check \
	    > $(SIM_DIR)/model_check.log 2>&1; \
	status=$$?; cat $(SIM_DIR)/model_check.log; test $$status -eq 0
