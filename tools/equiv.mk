# EQUIVALENCE
# make equiv proves the netlist of the last layout stage equal to the RTL, equiv-synth the synthesized
# netlist. Each run has its own folder under build/epidote_rip/equiv.

LAST_STAGE ?= $(FINAL)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS ?= $(THREADS)

EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach master,$(SRAM_MASTERS),$(EQUIV_KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

equiv_comma := ,
equiv_space := $(subst x, ,x)
EQUIV_LIBERTY_LIST := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach file,$(EQUIV_LIBERTY),'$(file)'))

.PHONY: equiv equiv-synth

# NETLIST OF A LAYOUT STAGE

$(BUILD)/%.v: $(BUILD)/%.odb
	mkdir -p $(LOGS)
	printf 'write_verilog %s\n' $@ | laypnr -no_splash -exit -db $< /dev/stdin > $(LOGS)/$*_netlist.log 2>&1 \
	    || { tail -n 30 $(LOGS)/$*_netlist.log; exit 1; }

# CHECK
# $(call equivalence,NETLIST,FOLDER)
# The checker refuses paths through a link and inputs in its own folder, so it runs in the physical
# folder with every input copied one level below. The scan outputs leave the reference and the copy
# of the netlist, since the RTL ties them low and the layout drives them from the chains.

define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top $(DESIGN) $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(RTL) > $(2)/reference.log 2>&1 \
	    || { tail -n 30 $(2)/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/ or s/\bscan_out\s*,\s*//; s/\boutput\s+\[17:0\]\s+scan_out\s*;/wire [17:0] scan_out;/' \
	    $(1) > $(2)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(2)/in/stages
	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    tools/eqcheck/epidote_rip.yaml.in > $(2)/job.yaml
	cd -P $(2) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'diagnosis\|Verdict' run.log | cut -c 1-400; test $$status -eq 0; }
endef

equiv: $(BUILD)/$(LAST_STAGE).v
	$(call equivalence,$<,$(EQUIV_DIR)/$(LAST_STAGE))

equiv-synth: $(BUILD)/1_synth.v
	$(call equivalence,$<,$(EQUIV_DIR)/1_synth)
