DESIGN := epidote_rip
THREADS ?= 6

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place timing early check-floorplan clean FORCE

all: timing

include tools/sim.mk

# SOURCES

RTL := rtl/rip_pkg.sv $(filter-out rtl/rip_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
UNITS := rip_core rip_intake rip_store rip_dispatch rip_lane rip_expander
SDC_FILES := constraints/flow.sdc constraints/func.sdc constraints/epidote_rip.sdc

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and settings and is rewritten only when that changes, so a
# stage runs again when the content of its inputs changes, whatever their dates.
# $(call stamp,FILES,SETTINGS)

define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS

synth: $(BUILD)/1_synth.v

$(STAMPS)/1_synth.sha: FORCE
	$(call stamp,$(RTL) $(SDC_FILES) $(SYNTHESIS_FILES),$(UNITS) $(SRAM_MASTERS))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="" \
	SYNTH_UNITS="$(UNITS)" SYNTH_MACROS="$(SRAM_MASTERS)" SYNTH_SOURCES="$(RTL)" SYNTH_SDC=constraints/flow.sdc \
	    $(call synthesize,$(BUILD)/synth)
	cp $(BUILD)/synth/netlist.v $@

# LAYOUT STAGES
# Each stage reads the database of the one before, runs its own scripts and saves it as .odb and .def.

LAYOUT_SETUP := flow/setup.tcl flow/stage.tcl $(SDC_FILES) $(LAYOUT_FILES)

export FLOW_THREADS := $(THREADS)

floorplan: $(BUILD)/2_floorplan.odb

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl

$(STAMPS)/2_floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(LAYOUT_SETUP) $(FLOORPLAN_SCRIPTS) flow/scan.tcl,)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha
	mkdir -p $(LOGS)
	rm -f $@ $(@:.odb=.def)
	FLOW_INPUT=$(BUILD)/1_synth.v FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/flow.sdc \
	FLOW_SCRIPTS="$(FLOORPLAN_SCRIPTS)" \
	    $(call lay_out,$(LOGS)/2_floorplan.log)

place: $(BUILD)/3_place.odb

PLACE_SCRIPTS := flow/place.tcl

$(STAMPS)/3_place.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) $(PLACE_SCRIPTS) flow/scan.tcl,)

$(BUILD)/3_place.odb: $(STAMPS)/3_place.sha
	mkdir -p $(LOGS)
	rm -f $@ $(@:.odb=.def)
	FLOW_INPUT=$(BUILD)/2_floorplan.odb FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/flow.sdc \
	FLOW_SCRIPTS="$(PLACE_SCRIPTS)" \
	    $(call lay_out,$(LOGS)/3_place.log)

# TIMING
# Functional mode, with the scan flops and clock gates in

timing: $(REPORTS)/3_place.setup.txt

$(STAMPS)/3_place_timing.sha: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/timing.tcl,)

$(REPORTS)/3_place.setup.txt: $(STAMPS)/3_place_timing.sha
	mkdir -p $(LOGS) $(REPORTS)
	FLOW_INPUT=$(BUILD)/3_place.odb FLOW_SDC=constraints/func.sdc FLOW_SCRIPTS=flow/timing.tcl \
	FLOW_REPORTS=$(REPORTS)/3_place \
	    $(call lay_out,$(LOGS)/3_place_timing.log)
	head -n 2 $@

# CHECKS

early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def

check-floorplan: $(BUILD)/3_place.odb
	/usr/bin/python3 scripts/check_floorplan.py $(BUILD)/3_place.def

clean:
	rm -rf $(BUILD)

FORCE:
