# UNIT TESTBENCHES
# Included by the unit testbench Makefiles, which set BUILD and THREADS.

UNIT_CACHE = $(BUILD)/cache
UNIT_THREADS = --threads $(THREADS) --build-threads $(THREADS) --cache $(UNIT_CACHE)

# $(call unit_list,LIST,SOURCES,CELL_MODELS)
unit_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) $(addprefix -v ,$(3)) > $(1)

# Four-state run, so every flop and memory bit without a reset starts unknown.
# $(call unit_sim,LIST,TOP,PARAMETERS,SEED,PLUSARGS,LOG)
unit_sim = poppy sim -f $(1) --top $(2) $(addprefix -G,$(3)) --seed $(4) $(UNIT_THREADS) $(5) > $(6) 2>&1

# The unit under test runs two-state from values drawn from the seed, and the testbench four-state.
# The simulator runs this mode about ten times slower than a four-state run.
# $(call unit_sim_random,LIST,TOP,UNIT,PARAMETERS,SEED,PLUSARGS,LOG)
unit_sim_random = poppy sim -f $(1) --top $(2) $(addprefix -G,$(4)) --seed $(5) $(UNIT_THREADS) \
    --two-state=random:$(5) --two-state-fast --two-state-module $(3) $(6) > $(7) 2>&1
