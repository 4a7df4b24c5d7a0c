# SCAN AND CLAMP SIMULATION
# make scan-shift traces the scan chains of the routed netlist and shifts a pattern through all of them
# in test mode. make clamp-sim powers the switched domain down, up and through a supply fault with its
# cells unknown while the rail is down, and watches the ports, the always-on registers and the bitmap.
# make clamp-sim-bad runs the same on a copy with one clamp bypassed and passes only if that fails, and
# make clamp-sim-mask-bad on a copy without the mask of BAND_LATE's set. A run passes only on a zero
# exit code with SCAN PASS or CLAMP PASS on the last line of its log.

SCANSIM_STAGE ?= $(or $(FINAL),6_final)
SCANSIM_DIR ?= $(BUILD)/scansim
SCANSIM_THREADS ?= 4
SCANSIM_NETLIST := $(SCANSIM_DIR)/$(SCANSIM_STAGE).v
SCANSIM_SWITCHED := $(SCANSIM_DIR)/switched_cells.txt
SCANSIM_OPTIONS := -nospecify --seed 1 --threads $(SCANSIM_THREADS)
SCANSIM_READER := scripts/netlist_reader.py

# Expanded when used, because the Makefile sets SRAM_MASTERS after its includes.
SCANSIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCANSIM_MODELS = -v $(SCANSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(SCANSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(foreach master,$(SRAM_MASTERS),$(SCANSIM_KIT)/sg13g2_sram/verilog/$(master).v) \
    $(SCANSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SCANSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-shift clamp-sim clamp-sim-bad clamp-sim-mask-bad

# NETLIST AND SWITCHED CELLS
# Both come from the routed database, the netlist without power pins and the list from the DEF beside it.

$(SCANSIM_DIR)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUTPUT=$@ laypnr -no_splash -threads $(SCANSIM_THREADS) -exit scripts/write_netlist.tcl \
	    > $(@D)/$*_netlist.log 2>&1 || { tail -n 30 $(@D)/$*_netlist.log; exit 1; }
	tail -n 1 $(@D)/$*_netlist.log

$(SCANSIM_SWITCHED): $(BUILD)/$(SCANSIM_STAGE).odb scripts/switched_cells.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(BUILD)/$(SCANSIM_STAGE).def CHECK_OUTPUT=$@ \
	    laypnr -no_splash -threads $(SCANSIM_THREADS) -exit scripts/switched_cells.tcl > $(@D)/switched_cells.log 2>&1 \
	    || { tail -n 30 $(@D)/switched_cells.log; exit 1; }
	tail -n 1 $(@D)/switched_cells.log

# $(call scansim_run,FOLDER,TOP,PACKAGE,BENCH,WORD)

define scansim_run
	printf '%s\n' $(3) $(SCANSIM_NETLIST) $(SCANSIM_MODELS) $(4) > $(1)/files.f
	poppy sim -f $(1)/files.f -I $(1) --top $(2) $(SCANSIM_OPTIONS) > $(1)/sim.log 2>&1; status=$$?; \
	    grep -m 20 '$(5) FAIL' $(1)/sim.log; grep '^$(5) ' $(1)/sim.log; \
	    test $$status -eq 0 && tail -n 1 $(1)/sim.log | grep -q '^$(5) PASS'
endef

# SCAN SHIFT

$(SCANSIM_DIR)/chains/scan_chains_pkg.sv: $(SCANSIM_NETLIST) $(SCANSIM_SWITCHED) scripts/scan_chains.py $(SCANSIM_READER)
	mkdir -p $(@D)
	/usr/bin/python3 scripts/scan_chains.py $(SCANSIM_NETLIST) $(SCANSIM_SWITCHED) $(@D) > $(@D)/trace.log 2>&1 \
	    || { cat $(@D)/trace.log; exit 1; }
	tail -n 1 $(@D)/trace.log

scan-shift: $(SCANSIM_DIR)/chains/scan_chains_pkg.sv
	$(call scansim_run,$(<D),scan_shift_tb,$<,tests/scan/scan_shift_tb.sv,SCAN)

# CLAMP SIMULATION

CLAMP_PACKAGES := rtl/rip_pkg.sv $(BENCH_MODEL) $(BENCH_PACKAGE)

$(SCANSIM_DIR)/clamp/clamp_probes_pkg.sv: $(SCANSIM_NETLIST) $(SCANSIM_SWITCHED) scripts/clamp_probes.py $(SCANSIM_READER)
	mkdir -p $(@D)
	/usr/bin/python3 scripts/clamp_probes.py $(SCANSIM_NETLIST) $(SCANSIM_SWITCHED) $(@D) > $(@D)/probes.log 2>&1 \
	    || { cat $(@D)/probes.log; exit 1; }
	tail -n 1 $(@D)/probes.log

clamp-sim: $(SCANSIM_DIR)/clamp/clamp_probes_pkg.sv $(BENCH)/done
	$(call scansim_run,$(<D),clamp_sim_tb,$(CLAMP_PACKAGES) $<,tests/scan/clamp_sim_tb.sv,CLAMP)

# BAD INPUT
# The enable of the pix_tvalid clamp is tied high in a copy of the netlist. The run must fail and name
# pix_tvalid, since a failure for another reason shows nothing about the clamps.

CLAMP_BAD_DIR := $(SCANSIM_DIR)/clamp_bad
CLAMP_BYPASSED := u_aon.u_clamp_pix.g_bit[128].u_and

$(CLAMP_BAD_DIR)/netlist.v: $(SCANSIM_NETLIST) scripts/clamp_probes.py
	mkdir -p $(@D)
	/usr/bin/python3 scripts/clamp_probes.py --bypass $(SCANSIM_NETLIST) '$(CLAMP_BYPASSED)' $@ > $(@D)/bypass.log 2>&1 \
	    || { cat $(@D)/bypass.log; exit 1; }
	tail -n 1 $(@D)/bypass.log

$(CLAMP_BAD_DIR)/clamp_probes_pkg.sv: $(CLAMP_BAD_DIR)/netlist.v $(SCANSIM_SWITCHED) scripts/clamp_probes.py $(SCANSIM_READER)
	/usr/bin/python3 scripts/clamp_probes.py $< $(SCANSIM_SWITCHED) $(@D) > $(@D)/probes.log 2>&1 \
	    || { cat $(@D)/probes.log; exit 1; }
	tail -n 1 $(@D)/probes.log

clamp-sim-bad: $(CLAMP_BAD_DIR)/clamp_probes_pkg.sv $(BENCH)/done
	printf '%s\n' $(CLAMP_PACKAGES) $< $(<D)/netlist.v $(SCANSIM_MODELS) tests/scan/clamp_sim_tb.sv > $(<D)/files.f
	poppy sim -f $(<D)/files.f -I $(<D) --top clamp_sim_tb $(SCANSIM_OPTIONS) > $(<D)/sim.log 2>&1; status=$$?; \
	    grep -m 5 'CLAMP FAIL' $(<D)/sim.log; \
	    if test $$status -eq 0 && tail -n 1 $(<D)/sim.log | grep -q '^CLAMP PASS'; then \
	        echo 'CLAMP FAIL the run passed with the clamp bypassed'; exit 1; fi; \
	    grep -q 'CLAMP FAIL.*pix_tvalid is unknown' $(<D)/sim.log \
	        || { echo 'CLAMP FAIL the run did not find the unknown pix_tvalid'; exit 1; }; \
	    echo 'CLAMP PASS the run failed on the unknown pix_tvalid behind the bypassed clamp'

# The gate that masks BAND_LATE's set with the core-valid level is found as the one load of the band
# wait's clamp, and the core-valid input of that AND term is tied high in a copy of the netlist, so the
# unknown band wait of the fault window reaches the status bit. Synthesis folds the mask into a larger
# gate and names it anew at each run, so the clamp names it here. The run must fail on an unknown
# BAND_LATE after the supply fault, and nowhere else.

CLAMP_MASK_DIR := $(SCANSIM_DIR)/clamp_mask_bad
CLAMP_MASKED ?= u_aon.u_clamp_band_wait.g_bit[0].u_and

$(CLAMP_MASK_DIR)/netlist.v: $(SCANSIM_NETLIST) scripts/clamp_probes.py
	mkdir -p $(@D)
	/usr/bin/python3 scripts/clamp_probes.py --bypass-mask $(SCANSIM_NETLIST) '$(CLAMP_MASKED)' $@ > $(@D)/bypass.log 2>&1 \
	    || { cat $(@D)/bypass.log; exit 1; }
	tail -n 1 $(@D)/bypass.log

$(CLAMP_MASK_DIR)/clamp_probes_pkg.sv: $(CLAMP_MASK_DIR)/netlist.v $(SCANSIM_SWITCHED) scripts/clamp_probes.py $(SCANSIM_READER)
	/usr/bin/python3 scripts/clamp_probes.py $< $(SCANSIM_SWITCHED) $(@D) > $(@D)/probes.log 2>&1 \
	    || { cat $(@D)/probes.log; exit 1; }
	tail -n 1 $(@D)/probes.log

clamp-sim-mask-bad: $(CLAMP_MASK_DIR)/clamp_probes_pkg.sv $(BENCH)/done
	printf '%s\n' $(CLAMP_PACKAGES) $< $(<D)/netlist.v $(SCANSIM_MODELS) tests/scan/clamp_sim_tb.sv > $(<D)/files.f
	poppy sim -f $(<D)/files.f -I $(<D) --top clamp_sim_tb $(SCANSIM_OPTIONS) > $(<D)/sim.log 2>&1; status=$$?; \
	    grep -m 5 'CLAMP FAIL' $(<D)/sim.log; \
	    if test $$status -eq 0 && tail -n 1 $(<D)/sim.log | grep -q '^CLAMP PASS'; then \
	        echo 'CLAMP FAIL the run passed without the mask'; exit 1; fi; \
	    grep -q 'CLAMP FAIL supply fault .*with BAND_LATE x' $(<D)/sim.log \
	        || { echo 'CLAMP FAIL the run did not find an unknown BAND_LATE after the supply fault'; exit 1; }; \
	    if grep '^ERROR.*CLAMP FAIL' $(<D)/sim.log | grep -v -q 'CLAMP FAIL supply fault at'; then \
	        echo 'CLAMP FAIL the run failed outside the supply fault'; exit 1; fi; \
	    echo 'CLAMP PASS the run failed on an unknown BAND_LATE without the mask'
