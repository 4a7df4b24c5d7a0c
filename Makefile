DESIGN := epidote_rip
THREADS ?= 6

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

# The last stage of the layout, which the hand-off views, the netlist checks and sign-off read
FINAL ?= 7_eco

# SOURCES

RTL := rtl/rip_pkg.sv $(filter-out rtl/rip_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
UNITS := rip_core rip_intake rip_store rip_dispatch rip_lane rip_expander
SDC_FILES := constraints/flow.sdc constraints/func.sdc constraints/epidote_rip.sdc

# A trial synthesis may set the lane count (make synth LANES=8) without changing the RTL's default.
LANES ?=

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route eco gds picture timing report-cts report-grt report-route early check-floorplan clean FORCE

all: timing

include tools/sim.mk
include tools/equiv.mk tools/gatesim.mk tools/checks.mk tools/scansim.mk
include tools/area.mk

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and settings and is rewritten only when that changes, so a
# stage runs again when the content of its inputs changes, whatever their dates. The new sum goes to a
# file of its own shell's, since CI runs two makes on one build folder at once.
# $(call stamp,FILES,SETTINGS)

define stamp
	@mkdir -p $(@D); new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

# SYNTHESIS

synth: $(BUILD)/1_synth.v

$(STAMPS)/1_synth.sha: FORCE
	$(call stamp,$(RTL) $(SDC_FILES) $(SYNTHESIS_FILES),$(UNITS) $(SRAM_MASTERS) $(LANES))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" \
	SYNTH_UNITS="$(UNITS)" SYNTH_MACROS="$(SRAM_MASTERS)" SYNTH_SOURCES="$(RTL)" SYNTH_SDC=constraints/flow.sdc \
	    $(call synthesize,$(BUILD)/synth)
	cp $(BUILD)/synth/netlist.v $@

# LAYOUT STAGES
# Each stage reads the database of the one before, runs its own scripts and saves it as .odb and .def.

LAYOUT_SETUP := flow/setup.tcl flow/rc.tcl flow/stage.tcl flow/clocks.tcl tools/layout.tcl $(SDC_FILES) $(LAYOUT_FILES)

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
	$(call stamp,$< $(LAYOUT_SETUP) $(PLACE_SCRIPTS) flow/scan.tcl flow/domains.tcl flow/reset_tree.tcl flow/spares.tcl,)

$(BUILD)/3_place.odb: $(STAMPS)/3_place.sha
	mkdir -p $(LOGS) $(REPORTS)
	rm -f $@ $(@:.odb=.def)
	FLOW_INPUT=$(BUILD)/2_floorplan.odb FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/func.sdc \
	FLOW_SCRIPTS="$(PLACE_SCRIPTS)" FLOW_REPORTS=$(REPORTS)/3_place \
	    $(call lay_out,$(LOGS)/3_place.log)

cts: $(BUILD)/4_cts.odb

CTS_SCRIPTS := flow/cts.tcl

$(STAMPS)/4_1_cts.sha: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) $(CTS_SCRIPTS) flow/domains.tcl flow/reset_tree.tcl,)

$(BUILD)/4_1_cts.odb: $(STAMPS)/4_1_cts.sha
	mkdir -p $(LOGS)
	rm -f $@ $(@:.odb=.def)
	FLOW_INPUT=$(BUILD)/3_place.odb FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/func.sdc \
	FLOW_SCRIPTS="$(CTS_SCRIPTS)" \
	    $(call lay_out,$(LOGS)/4_1_cts.log)

# The shift paths of the scan chains get their hold repair in a session that reads only the shift
# constraints, since a second SDC read into the same session leaves the first one's port delays.
$(STAMPS)/4_cts.sha: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/shift_hold.tcl flow/domains.tcl constraints/shift.sdc,)

$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha
	mkdir -p $(LOGS)
	rm -f $@ $(@:.odb=.def)
	FLOW_INPUT=$(BUILD)/4_1_cts.odb FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/shift.sdc FLOW_TREE=1 \
	FLOW_SCRIPTS=flow/shift_hold.tcl \
	    $(call lay_out,$(LOGS)/4_2_shift_hold.log)

grt: $(BUILD)/5_grt.odb

GRT_SCRIPTS := flow/grt.tcl

$(STAMPS)/5_grt.sha: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) $(GRT_SCRIPTS) flow/domains.tcl flow/reset_tree.tcl,)

$(BUILD)/5_grt.odb: $(STAMPS)/5_grt.sha
	mkdir -p $(LOGS) $(REPORTS)
	rm -f $@ $(@:.odb=.def)
	FLOW_INPUT=$(BUILD)/4_cts.odb FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/func.sdc FLOW_TREE=1 \
	FLOW_SCRIPTS="$(GRT_SCRIPTS)" FLOW_REPORTS=$(REPORTS)/5_grt \
	    $(call lay_out,$(LOGS)/5_grt.log)

route: $(BUILD)/6_final.odb

ROUTE_SCRIPTS := flow/route.tcl

$(STAMPS)/6_final.sha: $(BUILD)/5_grt.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) $(ROUTE_SCRIPTS) flow/domains.tcl,)

$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha
	mkdir -p $(LOGS) $(REPORTS)
	rm -f $@ $(@:.odb=.def)
	FLOW_INPUT=$(BUILD)/5_grt.odb FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/func.sdc FLOW_TREE=1 \
	FLOW_SCRIPTS="$(ROUTE_SCRIPTS)" FLOW_REPORTS=$(REPORTS)/6_final \
	    $(call lay_out,$(LOGS)/6_route.log)

# ECO
# Timing and electrical repair of the routed layout against sign-off's own extraction of it. The
# extraction reads the routed DEF through the sign-off configuration with its stage set to 6_final.

.PHONY: eco report-eco

eco: $(BUILD)/7_eco.odb

ECO_SCRIPTS := flow/eco.tcl
EXTRACTION := $(BUILD)/extraction

$(EXTRACTION)/parasitics/slow_1p08V_125C.spef: $(BUILD)/6_final.odb
	mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D stage=6_final --only parasitics --out $(EXTRACTION) > $(LOGS)/6_extraction.log 2>&1 \
	    || { tail -n 20 $(LOGS)/6_extraction.log; exit 1; }

$(STAMPS)/7_eco.sha: $(BUILD)/6_final.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) $(ECO_SCRIPTS) flow/domains.tcl constraints/shift.sdc,)

# The shift paths' hold first, then the functional repair, both on the routed layout's extraction.
$(BUILD)/7_eco.odb: $(STAMPS)/7_eco.sha $(EXTRACTION)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(LOGS) $(REPORTS)
	rm -f $@ $(@:.odb=.def) $(BUILD)/7_0_eco_shift.odb
	FLOW_INPUT=$(BUILD)/6_final.odb FLOW_OUTPUT=$(BUILD)/7_0_eco_shift FLOW_SDC=constraints/shift.sdc FLOW_TREE=1 \
	FLOW_CORNERS="slow fast slow_kit fast_kit" FLOW_ECO_MODE=shift FLOW_SCRIPTS="$(ECO_SCRIPTS)" FLOW_REPORTS=$(REPORTS)/7_0_eco_shift \
	FLOW_EXTRACTION=$(EXTRACTION)/parasitics \
	    $(call lay_out,$(LOGS)/7_0_eco_shift.log)
	cat $(REPORTS)/7_0_eco_shift.summary.txt
	FLOW_INPUT=$(BUILD)/7_0_eco_shift.odb FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/func.sdc FLOW_TREE=1 \
	FLOW_CORNERS="slow fast slow_kit fast_kit" FLOW_SCRIPTS="$(ECO_SCRIPTS)" FLOW_REPORTS=$(REPORTS)/7_eco FLOW_EXTRACTION=$(EXTRACTION)/parasitics \
	    $(call lay_out,$(LOGS)/7_eco.log)
	cat $(REPORTS)/7_eco.summary.txt

# GDS
# The routed DEF merged with the kit's drawn cells and SRAMs

gds: $(BUILD)/$(FINAL).gds

$(BUILD)/%.gds: $(BUILD)/%.odb flow/merge_gds.py
	/usr/bin/python3 flow/merge_gds.py $(BUILD)/$*.def $@ $(DESIGN) > $(LOGS)/$*_gds.log 2>&1 || { tail -n 20 $(LOGS)/$*_gds.log; exit 1; }
	tail -n 1 $(LOGS)/$*_gds.log


# HAND-OFF VIEWS
# The GDS, the abstract, both netlists, the UPF, the spare table and each mode's constraints, then each
# corner's parasitics and timing model from a session that loads that corner alone. The models are
# written from a copy of the functional constraints without driving cells, which the model would
# otherwise count into every arc.
# Every view is then read back in a fresh session, and the views replace the last ones only if all read.

.PHONY: views

VIEWS := $(BUILD)/views
VIEWS_READ := $(BUILD)/views_read

# $(call write_views,LOG_NAME,SDC,SETTINGS)
define write_views
	FLOW_INPUT=$(BUILD)/$(FINAL).odb FLOW_SDC=$(2) FLOW_TREE=1 FLOW_SCRIPTS=flow/views.tcl \
	VIEWS_OUTPUT=$(VIEWS).new/$(DESIGN) $(3) \
	    $(call lay_out,$(LOGS)/views_$(1).log)
endef

# $(call read_views,LOG_NAME,SETTINGS)
define read_views
	$(call layout_check,scripts/read_views.tcl,$(LOGS)/read_views_$(1).log,read_views,READ_VIEWS=$(VIEWS).new/$(DESIGN) READ_WORK=$(VIEWS_READ) $(2))
endef

views: $(VIEWS)/$(DESIGN).lef

$(STAMPS)/views.sha: $(BUILD)/$(FINAL).odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/views.tcl scripts/read_views.tcl scripts/read_gds.py constraints/standby.sdc constraints/shift.sdc constraints/$(DESIGN).upf,$(FINAL))

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sha $(BUILD)/$(FINAL).gds $(BUILD)/checks/spares.csv
	mkdir -p $(LOGS)
	rm -rf $(VIEWS).new
	mkdir -p $(VIEWS).new
	cp $(BUILD)/checks/spares.csv $(VIEWS).new/$(DESIGN)_spares.csv
	sed -e '/^source constraints\/epidote_rip.sdc$$/{r constraints/epidote_rip.sdc' -e 'd;}' constraints/func.sdc \
	    | grep -v '^set_driving_cell' > $(BUILD)/func_undriven.sdc
	grep -q create_clock $(BUILD)/func_undriven.sdc
	! grep -q -e set_driving_cell -e '^source constraints/' $(BUILD)/func_undriven.sdc
	cp $(BUILD)/$(FINAL).gds $(VIEWS).new/$(DESIGN).gds
	$(call write_views,func,constraints/func.sdc,VIEWS_MODE=func VIEWS_LAYOUT=1 VIEWS_UPF=constraints/$(DESIGN).upf)
	$(call write_views,standby,constraints/standby.sdc,VIEWS_MODE=standby)
	$(call write_views,shift,constraints/shift.sdc,VIEWS_MODE=shift)
	$(call write_views,slow,$(BUILD)/func_undriven.sdc,FLOW_CORNERS=slow VIEWS_CORNER=slow)
	$(call write_views,typ,$(BUILD)/func_undriven.sdc,FLOW_CORNERS=typ VIEWS_CORNER=typ)
	$(call write_views,fast,$(BUILD)/func_undriven.sdc,FLOW_CORNERS=fast VIEWS_CORNER=fast)
	$(call write_views,slow_kit,$(BUILD)/func_undriven.sdc,FLOW_CORNERS=slow_kit VIEWS_CORNER=slow_kit)
	$(call write_views,typ_kit,$(BUILD)/func_undriven.sdc,FLOW_CORNERS=typ_kit VIEWS_CORNER=typ_kit)
	$(call write_views,fast_kit,$(BUILD)/func_undriven.sdc,FLOW_CORNERS=fast_kit VIEWS_CORNER=fast_kit)
	rm -rf $(VIEWS_READ)
	mkdir -p $(VIEWS_READ)
	$(call read_views,lef,READ_VIEW=lef)
	$(call read_views,slow_0.1.3,READ_VIEW=model READ_CORNER=slow READ_REVISION=0.1.3)
	$(call read_views,slow_0.1.4,READ_VIEW=model READ_CORNER=slow READ_REVISION=0.1.4)
	$(call read_views,typ_0.1.3,READ_VIEW=model READ_CORNER=typ READ_REVISION=0.1.3)
	$(call read_views,typ_0.1.4,READ_VIEW=model READ_CORNER=typ READ_REVISION=0.1.4)
	$(call read_views,fast_0.1.3,READ_VIEW=model READ_CORNER=fast READ_REVISION=0.1.3)
	$(call read_views,fast_0.1.4,READ_VIEW=model READ_CORNER=fast READ_REVISION=0.1.4)
	$(call read_views,netlist_slow_0.1.3,READ_VIEW=netlist READ_CORNER=slow READ_REVISION=0.1.3)
	$(call read_views,netlist_slow_0.1.4,READ_VIEW=netlist READ_CORNER=slow READ_REVISION=0.1.4)
	$(call read_views,netlist_typ_0.1.4,READ_VIEW=netlist READ_CORNER=typ READ_REVISION=0.1.4)
	$(call read_views,netlist_fast_0.1.3,READ_VIEW=netlist READ_CORNER=fast READ_REVISION=0.1.3)
	$(call read_views,netlist_fast_0.1.4,READ_VIEW=netlist READ_CORNER=fast READ_REVISION=0.1.4)
	$(call read_views,power,READ_VIEW=power)
	/usr/bin/python3 scripts/read_gds.py $(VIEWS).new/$(DESIGN).gds $(VIEWS).new/$(DESIGN).lef > $(LOGS)/read_views_gds.log 2>&1; \
	    status=$$?; tail -n 1 $(LOGS)/read_views_gds.log; test $$status -eq 0
	rm -rf $(VIEWS)
	mv $(VIEWS).new $(VIEWS)
	ls -l $(VIEWS)

# LAYOUT PICTURE
# doc/figures/layout.png is drawn by this rule from the last stage's DEF. The layout tool draws no
# pictures, so an open layout viewer does.

picture: $(BUILD)/$(FINAL).odb flow/picture.tcl
	mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(BUILD)/$(FINAL).def FLOW_PICTURE=doc/figures/layout.png \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }

# doc/figures/spares.png is drawn by this rule from the last stage's DEF and the spare table: the
# spare flops, the macros, the always-on region and where the reach of the switched spare flops ends.

.PHONY: spare-map

SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

spare-map: $(BUILD)/checks/spares.csv scripts/spare_map.py scripts/drop_map.py
	/usr/bin/python3 scripts/spare_map.py $(BUILD)/$(FINAL).def $(BUILD)/checks/spares.csv doc/figures/spares.png \
	    $(addprefix --lef ,$(SRAM_LEFS))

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

# STAGE REPORTS
# Functional mode at both corners on the propagated trees: $(call report_stage,STAGE,PARASITICS)

define report_stage
	mkdir -p $(LOGS) $(REPORTS)
	FLOW_INPUT=$(BUILD)/$(1).odb FLOW_SDC=constraints/func.sdc FLOW_TREE=1 FLOW_PARASITICS=$(2) \
	FLOW_SCRIPTS=flow/report.tcl FLOW_REPORTS=$(REPORTS)/$(1) \
	    $(call lay_out,$(LOGS)/$(1)_report.log)
	head -n 2 $(REPORTS)/$(1).setup.txt $(REPORTS)/$(1).hold.txt
endef

REPORT_FILES := flow/report.tcl flow/reset_tree.tcl $(LAYOUT_SETUP)

report-cts: $(REPORTS)/4_cts.setup.txt

$(REPORTS)/4_cts.setup.txt: $(BUILD)/4_cts.odb $(REPORT_FILES)
	$(call report_stage,4_cts,placement)

report-grt: $(REPORTS)/5_grt.setup.txt

$(REPORTS)/5_grt.setup.txt: $(BUILD)/5_grt.odb $(REPORT_FILES)
	$(call report_stage,5_grt,global_routing)

report-route: $(REPORTS)/6_final.setup.txt

$(REPORTS)/6_final.setup.txt: $(BUILD)/6_final.odb $(REPORT_FILES)
	$(call report_stage,6_final,extraction)

report-eco: $(REPORTS)/7_eco.setup.txt

$(REPORTS)/7_eco.setup.txt: $(BUILD)/7_eco.odb $(REPORT_FILES)
	$(call report_stage,7_eco,extraction)

# CHECKS

early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def

check-floorplan: $(BUILD)/3_place.odb
	/usr/bin/python3 scripts/check_floorplan.py $(BUILD)/3_place.def $(BUILD)/1_synth.v

# OWN CHECKS ON THE ROUTED LAYOUT

CHECKS := $(BUILD)/checks
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: check-domains check-clocks check-tm2 check-bus-wires switched-cells own-checks signoff

check-domains: $(BUILD)/$(FINAL).odb
	$(call layout_check,scripts/check_domains.tcl,$(CHECKS)/domains.log,check_domains,CHECK_DEF=$(BUILD)/$(FINAL).def CHECK_NETLIST=$(BUILD)/1_synth.v)

# DOMAIN CHECK CASES
# Edited copies of a layout, all written in one session by tests/cases/domains/cases.tcl, then the
# domain check on each, side by side under make -j. The layout as built and its always-on AND2 used
# as a clamp must pass, and each bad input must fail with the lines that its case expects. Neither
# the layout nor the netlist is a prerequisite that make would rebuild.

.PHONY: check-domains-cases

DOMAIN_CASES ?= $(CHECKS)/domain_cases
DOMAIN_CASES_DEF ?= $(BUILD)/$(FINAL).def
DOMAIN_CASE_NAMES := unused_aon_cluster aon_and2_clamp clamp_without_iso clamp_inverted_enable switched_spare_drives_aon
DOMAIN_CASE_SCRIPTS := tests/cases/domains/cases.tcl $(DOMAIN_CASE_NAMES:%=tests/cases/domains/%.tcl)

$(DOMAIN_CASES)/cases.done: $(DOMAIN_CASES_DEF) $(DOMAIN_CASE_SCRIPTS)
	rm -f $@
	$(call layout_check,tests/cases/domains/cases.tcl,$(DOMAIN_CASES)/cases.log,domain_cases,CASES_DEF=$(DOMAIN_CASES_DEF) CASES_OUTPUT=$(DOMAIN_CASES) CASES="$(DOMAIN_CASE_NAMES)")
	touch $@

$(DOMAIN_CASES)/%.log: $(DOMAIN_CASES)/cases.done scripts/check_domains.tcl
	$(call layout_case,scripts/check_domains.tcl,$@,CHECK_DEF=$(DOMAIN_CASES)/$*.def CHECK_NETLIST=$(BUILD)/1_synth.v)

check-domains-cases: $(DOMAIN_CASE_NAMES:%=$(DOMAIN_CASES)/%.log) tests/cases/domains/judge.py
	/usr/bin/python3 tests/cases/domains/judge.py $(DOMAIN_CASES) $(DOMAIN_CASE_NAMES)

# The clock check reads sign-off's extraction of the last stage, as the repair stage reads that of the
# routed one.
FINAL_EXTRACTION := $(BUILD)/extraction_final

$(FINAL_EXTRACTION)/parasitics/slow_1p08V_125C.spef: $(BUILD)/$(FINAL).odb
	mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D stage=$(FINAL) --only parasitics --out $(FINAL_EXTRACTION) > $(LOGS)/$(FINAL)_extraction.log 2>&1 \
	    || { tail -n 20 $(LOGS)/$(FINAL)_extraction.log; exit 1; }

check-clocks: $(FINAL_EXTRACTION)/parasitics/slow_1p08V_125C.spef
	$(call layout_check,scripts/check_clocks.tcl,$(CHECKS)/clocks.log,check_clocks,CHECK_DEF=$(BUILD)/$(FINAL).def CHECK_OUTPUT=$(CHECKS)/clocks \
	    CHECK_SPEF_SLOW=$(FINAL_EXTRACTION)/parasitics/slow_1p08V_125C.spef CHECK_SPEF_FAST=$(FINAL_EXTRACTION)/parasitics/fast_1p32V_m40C.spef)

check-tm2: $(BUILD)/$(FINAL).gds
	mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(BUILD)/$(FINAL).gds --top $(DESIGN) > $(CHECKS)/tm2.log 2>&1; status=$$?; \
	    tail -n 1 $(CHECKS)/tm2.log; test $$status -eq 0

check-bus-wires: $(BUILD)/$(FINAL).odb scripts/check_bus_wires.tcl
	$(call layout_check,scripts/check_bus_wires.tcl,$(CHECKS)/bus_wires.log,check_bus_wires,CHECK_ODB=$(BUILD)/$(FINAL).odb)

switched-cells: $(CHECKS)/switched_cells.txt

$(CHECKS)/switched_cells.txt: $(BUILD)/$(FINAL).odb scripts/switched_cells.tcl
	$(call layout_check,scripts/switched_cells.tcl,$(CHECKS)/switched_cells.log,switched_cells,CHECK_DEF=$(BUILD)/$(FINAL).def CHECK_OUTPUT=$@.new)
	mv $@.new $@

# SPARE CELLS
# The spare check reads the final layout and the plan of the spares that placement wrote. Each bad
# input of tests/cases/spares damages a copy of the final database in one way, in a session of its own,
# and the check must fail on it with the message that messages.txt gives for it.

.PHONY: check-spares spare-table check-spares-cases

SPARE_PLAN := $(REPORTS)/3_place.spares.tsv
SPARE_CASES := $(CHECKS)/spare_cases
SPARE_CASE_NAMES := $(shell cut -f 1 tests/cases/spares/messages.txt)

check-spares: $(BUILD)/$(FINAL).odb scripts/check_spares.tcl
	$(call layout_check,scripts/check_spares.tcl,$(CHECKS)/spares.log,check_spares,CHECK_DEF=$(BUILD)/$(FINAL).def CHECK_PLAN=$(SPARE_PLAN))

spare-table: $(CHECKS)/spares.csv

$(CHECKS)/spares.csv: $(BUILD)/$(FINAL).odb scripts/spare_table.tcl
	$(call layout_check,scripts/spare_table.tcl,$(CHECKS)/spare_table.log,spare_table,CHECK_DEF=$(BUILD)/$(FINAL).def CHECK_OUTPUT=$@.new)
	mv $@.new $@

$(SPARE_CASES)/%.def: $(BUILD)/$(FINAL).odb tests/cases/spares/%.tcl tests/cases/spares/apply.tcl
	$(call layout_check,tests/cases/spares/apply.tcl,$(SPARE_CASES)/$*.apply.log,spare_case,CASE_INPUT=$(BUILD)/$(FINAL).odb CASE_SCRIPT=tests/cases/spares/$*.tcl CASE_OUTPUT=$@.new)
	mv $@.new $@

# Every fault is listed in a case's log, so that the expected one shows whatever else fails.
$(SPARE_CASES)/%.log: $(SPARE_CASES)/%.def scripts/check_spares.tcl tests/cases/spares/messages.txt
	$(call layout_case,scripts/check_spares.tcl,$@.new,CHECK_DEF=$< CHECK_PLAN=$(SPARE_PLAN) CHECK_SHOW=50)
	test "$$(cat $@.new.status)" -ne 0 && tail -n 1 $@.new | grep -qx 'check_spares: FAIL' \
	    || { echo "spare case $*: the check did not fail"; exit 1; }
	message="$$(sed -n 's/^$*\t//p' tests/cases/spares/messages.txt)"; test -n "$$message" && grep -qF "$$message" $@.new \
	    || { echo "spare case $*: no line with '$$message'"; exit 1; }
	grep -h 'FAIL' $@.new
	mv $@.new $@
	rm -f $@.new.status

check-spares-cases: check-spares $(SPARE_CASE_NAMES:%=$(SPARE_CASES)/%.log)
	@echo "check-spares-cases: $(words $(SPARE_CASE_NAMES)) bad inputs failed as expected, the final layout passed"

own-checks: check-floorplan check-domains check-domains-cases check-clocks check-tm2 check-bus-wires check-spares \
    check-spares-cases switched-cells gatesim equiv scan-shift clamp-sim kit-timing

# TIMING WITH BOTH REVISIONS OF THE CELL VIEWS
# Sign-off times the cells with the flow platform's copy of their views (0.1.3). A chip flow reads the
# kit's own, a newer revision (0.1.4), so every mode is timed with both at the slow and fast corners, on
# sign-off's extraction, one mode and corner a session as sign-off does. Any negative slack fails.

.PHONY: kit-timing

KIT_TIMING := $(REPORTS)/kit_timing
KIT_SCENES := $(foreach mode,func standby shift,$(foreach corner,slow fast slow_kit fast_kit,$(mode)_$(corner)))

$(KIT_TIMING)/%.txt: $(FINAL_EXTRACTION)/parasitics/slow_1p08V_125C.spef flow/correlate.tcl
	mkdir -p $(@D) $(LOGS)
	rm -f $(KIT_TIMING)/$*.correlation.txt
	FLOW_INPUT=$(BUILD)/$(FINAL).odb FLOW_SDC=constraints/$(firstword $(subst _, ,$*)).sdc FLOW_TREE=1 \
	FLOW_MODE=$(firstword $(subst _, ,$*)) FLOW_CORNERS=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	FLOW_SCRIPTS=flow/correlate.tcl FLOW_EXTRACTION=$(FINAL_EXTRACTION)/parasitics FLOW_REPORTS=$(KIT_TIMING)/$* \
	    $(call lay_out,$(LOGS)/kit_timing_$*.log)
	mv $(KIT_TIMING)/$*.correlation.txt $@

kit-timing: $(foreach scene,$(KIT_SCENES),$(KIT_TIMING)/$(scene).txt) scripts/kit_timing_table.py
	cat $(filter %.txt,$^) > $(KIT_TIMING)/all.txt
	/usr/bin/python3 scripts/kit_timing_table.py $(KIT_TIMING)/all.txt

# SLACK OF THE BAND LATENESS CHANGE
# Run in the patched copy on the ECO layout: the worst setup and hold slack at each register input that
# the change drives, in the functional mode with both revisions of the cell views. Negative slack fails.

.PHONY: band-late-paths

BAND_LATE_PATHS := $(REPORTS)/band_late_paths
BAND_LATE_PATH_CORNERS := slow fast slow_kit fast_kit

$(BAND_LATE_PATHS)/%.paths.txt: $(FINAL_EXTRACTION)/parasitics/slow_1p08V_125C.spef flow/band_late_paths.tcl
	mkdir -p $(@D) $(LOGS)
	FLOW_INPUT=$(BUILD)/$(FINAL).odb FLOW_SDC=constraints/func.sdc FLOW_TREE=1 FLOW_MODE=func FLOW_CORNERS=$* \
	FLOW_SCRIPTS=flow/band_late_paths.tcl FLOW_EXTRACTION=$(FINAL_EXTRACTION)/parasitics FLOW_REPORTS=$(BAND_LATE_PATHS)/$* \
	    $(call lay_out,$(LOGS)/band_late_paths_$*.log)

band-late-paths: $(foreach corner,$(BAND_LATE_PATH_CORNERS),$(BAND_LATE_PATHS)/$(corner).paths.txt)
	cat $^ > $(BAND_LATE_PATHS)/all.txt
	cat $(BAND_LATE_PATHS)/all.txt
	awk '$$5 < 0 || $$7 < 0 { bad = 1 } END { exit bad }' $(BAND_LATE_PATHS)/all.txt

# TIMER CORRELATION
# The flow's timer on sign-off's extraction of the last stage, one mode and corner a session, beside
# the slack of the last whole sign-off run. make -j runs the sessions side by side.

.PHONY: correlate

CORRELATION := $(REPORTS)/correlation
CORRELATION_SCENES := $(foreach mode,func standby shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))

$(CORRELATION)/%.txt: $(FINAL_EXTRACTION)/parasitics/slow_1p08V_125C.spef flow/correlate.tcl
	mkdir -p $(@D) $(LOGS)
	rm -f $(CORRELATION)/$*.correlation.txt
	FLOW_INPUT=$(BUILD)/$(FINAL).odb FLOW_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc FLOW_TREE=1 \
	FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNERS=$(word 2,$(subst _, ,$*)) FLOW_SCRIPTS=flow/correlate.tcl \
	FLOW_EXTRACTION=$(FINAL_EXTRACTION)/parasitics FLOW_REPORTS=$(CORRELATION)/$* \
	    $(call lay_out,$(LOGS)/correlate_$*.log)
	mv $(CORRELATION)/$*.correlation.txt $@

correlate: $(foreach scene,$(CORRELATION_SCENES),$(CORRELATION)/$(scene).txt)
	cat $^ > $(CORRELATION)/flow.txt
	/usr/bin/python3 scripts/correlation_table.py $(CORRELATION)/flow.txt build/signoff/$(DESIGN)/report.json

# BAND LATENESS ECO
# Release 3.1 is a metal-only ECO on release 3.0's final layout, which the stages above still build.
# Its RTL and test changes are patches in eco/band_late/, applied to a copy of the project under the
# ECO's build folder. Make runs in that copy for the patched sources' synthesis, simulations and own
# checks, with the ECO's build folder as BUILD.

.PHONY: band-late-src band-late-synth

BAND_LATE := build/band_late
BAND_LATE_BUILD := $(abspath $(BAND_LATE))
BAND_LATE_SRC := $(BAND_LATE)/src
BAND_LATE_PATCHES := $(wildcard eco/band_late/rtl.patch eco/band_late/model.patch eco/band_late/bench.patch eco/band_late/tests.patch)
BAND_LATE_COPIED := Makefile design.json rtl tb model tests tools scripts flow constraints signoff eco doc/interface.rst

band-late-src: $(BAND_LATE)/design.json

$(BAND_LATE)/stamps/src.sha: FORCE
	$(call stamp,$(BAND_LATE_PATCHES) $(shell find $(BAND_LATE_COPIED) -type f | sort),)

# Sign-off reads the copy's design description from the project's root, so its paths are rewritten.
$(BAND_LATE)/design.json: $(BAND_LATE)/stamps/src.sha
	rm -rf $(BAND_LATE_SRC)
	mkdir -p $(BAND_LATE_SRC)/doc
	cp -r $(filter-out doc/%,$(BAND_LATE_COPIED)) $(BAND_LATE_SRC)/
	cp $(filter doc/%,$(BAND_LATE_COPIED)) $(BAND_LATE_SRC)/doc/
	for patch in $(BAND_LATE_PATCHES); do \
	    patch -d $(BAND_LATE_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(BAND_LATE_SRC)/\1/#' $(BAND_LATE_SRC)/design.json > $@

band-late-synth: $(BAND_LATE)/1_synth.v

$(BAND_LATE)/1_synth.v: $(BAND_LATE)/design.json
	$(MAKE) -C $(BAND_LATE_SRC) BUILD=$(BAND_LATE_BUILD) THREADS=$(THREADS) synth

# The change works on release 3.0's final layout. The edit of the connections comes first, then the
# route of the changed nets in a session of its own from the edit's DEF, then the splice of their wiring
# into that DEF, and the same wiring loaded into the edit's database. The DEF that the database writes
# must equal the spliced one.
.PHONY: band-late band-late-gds band-late-compare

BAND_LATE_FINAL := 8_band_late

band-late: $(BAND_LATE)/$(BAND_LATE_FINAL).odb

$(BAND_LATE)/stamps/8_0_band_late.sha: $(BUILD)/$(FINAL).odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/band_late.tcl,)

$(BAND_LATE)/8_0_band_late.odb: $(BAND_LATE)/stamps/8_0_band_late.sha
	mkdir -p $(BAND_LATE)/logs $(BAND_LATE)/reports
	rm -f $@ $(@:.odb=.def)
	FLOW_INPUT=$(BUILD)/$(FINAL).odb FLOW_OUTPUT=$(basename $@) FLOW_SDC=constraints/func.sdc FLOW_TREE=1 \
	FLOW_SCRIPTS=flow/band_late.tcl FLOW_REPORTS=$(BAND_LATE)/reports/8_0_band_late \
	    $(call lay_out,$(BAND_LATE)/logs/8_0_band_late.log)
	grep 'nets changed' $(BAND_LATE)/logs/8_0_band_late.log | tail -n 1

$(BAND_LATE)/stamps/8_1_route.sha: $(BAND_LATE)/8_0_band_late.odb FORCE
	$(call stamp,$(BAND_LATE)/8_0_band_late.def $(BAND_LATE)/reports/8_0_band_late.changed_nets.txt $(LAYOUT_SETUP) tools/metal_change.tcl flow/band_late_route.tcl,)

$(BAND_LATE)/8_1_routed_nets: $(BAND_LATE)/stamps/8_1_route.sha
	rm -f $@ $@.def
	FLOW_INPUT=$(BAND_LATE)/8_0_band_late.def FLOW_REPORTS=$(BAND_LATE)/reports/8_1_route FLOW_CORNERS=slow \
	ROUTE_NETS=$(BAND_LATE)/reports/8_0_band_late.changed_nets.txt ROUTE_OUTPUT=$@ \
	    $(call lay_out_script,flow/band_late_route.tcl,$(BAND_LATE)/logs/8_1_route.log)
	grep -h 'violations are left\|Violations left' $(BAND_LATE)/logs/8_1_route.log; \
	    test -z "$$(grep -h 'violations are left\|Violations left' $(BAND_LATE)/logs/8_1_route.log)"
	grep -h 'ANT-0002' $(BAND_LATE)/logs/8_1_route.log | tail -n 1

$(BAND_LATE)/stamps/$(BAND_LATE_FINAL).sha: $(BAND_LATE)/8_1_routed_nets FORCE
	$(call stamp,$< $<.def $(LAYOUT_SETUP) flow/splice_def.py flow/band_late_wires.tcl,)

$(BAND_LATE)/$(BAND_LATE_FINAL).odb: $(BAND_LATE)/stamps/$(BAND_LATE_FINAL).sha
	rm -f $@ $(@:.odb=.def) $(BAND_LATE)/$(BAND_LATE_FINAL)_database.def
	/usr/bin/python3 flow/splice_def.py $(BAND_LATE)/8_0_band_late.def $(BAND_LATE)/8_1_routed_nets.def \
	    $(BAND_LATE)/8_1_routed_nets $(@:.odb=.def).new
	FLOW_INPUT=$(BAND_LATE)/8_0_band_late.odb FLOW_OUTPUT=$(BAND_LATE)/$(BAND_LATE_FINAL)_database FLOW_SDC=constraints/func.sdc \
	FLOW_TREE=1 FLOW_SCRIPTS=flow/band_late_wires.tcl FLOW_REPORTS=$(BAND_LATE)/reports/$(BAND_LATE_FINAL) \
	ROUTE_NETS=$(BAND_LATE)/8_1_routed_nets ROUTE_OUTPUT=$(BAND_LATE)/8_1_routed_nets \
	    $(call lay_out,$(BAND_LATE)/logs/$(BAND_LATE_FINAL).log)
	grep -v '^#' $(@:.odb=.def).new > $(BAND_LATE)/spliced.body
	grep -v '^#' $(BAND_LATE)/$(BAND_LATE_FINAL)_database.def > $(BAND_LATE)/database.body
	cmp $(BAND_LATE)/spliced.body $(BAND_LATE)/database.body
	rm $(BAND_LATE)/spliced.body $(BAND_LATE)/database.body
	mv $(@:.odb=.def).new $(@:.odb=.def)
	mv $(BAND_LATE)/$(BAND_LATE_FINAL)_database.odb $@
	rm $(BAND_LATE)/$(BAND_LATE_FINAL)_database.def

# The DEF comparison with release 3.0's final layout: cells, the power grid, and the nets whose wiring
# changed with the layers that it takes. The change has 60 nets of its own (specification, Release 3.1).
BAND_LATE_NETS := 60

band-late-compare: $(BAND_LATE)/checks/compare_def.txt

$(BAND_LATE)/checks/compare_def.txt: $(BAND_LATE)/$(BAND_LATE_FINAL).odb scripts/compare_def.py
	mkdir -p $(@D)
	/usr/bin/python3 scripts/compare_def.py $(BUILD)/$(FINAL).def $(BAND_LATE)/$(BAND_LATE_FINAL).def \
	    $(BAND_LATE_NETS) > $@.new; status=$$?; grep -v '^    ' $@.new; test $$status -eq 0
	mv $@.new $@

band-late-gds: $(BAND_LATE)/$(BAND_LATE_FINAL).gds

$(BAND_LATE)/$(BAND_LATE_FINAL).gds: $(BAND_LATE)/$(BAND_LATE_FINAL).odb flow/merge_gds.py
	/usr/bin/python3 flow/merge_gds.py $(BAND_LATE)/$(BAND_LATE_FINAL).def $@ $(DESIGN) > $(BAND_LATE)/logs/$(BAND_LATE_FINAL)_gds.log 2>&1 \
	    || { tail -n 20 $(BAND_LATE)/logs/$(BAND_LATE_FINAL)_gds.log; exit 1; }
	tail -n 1 $(BAND_LATE)/logs/$(BAND_LATE_FINAL)_gds.log

# SPARES AFTER THE BAND LATENESS ECO
# The spare check on the ECO's layout with the list of the spare pins it moved, its bad inputs, and the
# spare table with the column used. Registers beyond reach of an unused spare flop are listed only.

.PHONY: band-late-spares band-late-spare-table band-late-spare-cases

BAND_LATE_USED := $(BAND_LATE)/reports/8_0_band_late.used_spares.tsv
BAND_LATE_CHECKS := $(BAND_LATE)/checks
USED_SPARE_CASES := $(BAND_LATE_CHECKS)/spare_cases
USED_SPARE_CASE_NAMES := $(shell cut -f 1 tests/cases/spares/used_messages.txt)

band-late-spares: $(BAND_LATE)/$(BAND_LATE_FINAL).odb scripts/check_spares.tcl
	$(call layout_check,scripts/check_spares.tcl,$(BAND_LATE_CHECKS)/spares.log,check_spares,CHECK_DEF=$(BAND_LATE)/$(BAND_LATE_FINAL).def CHECK_PLAN=$(SPARE_PLAN) CHECK_USED=$(BAND_LATE_USED))
	grep -h '^spares: domain\|reported only' $(BAND_LATE_CHECKS)/spares.log

band-late-spare-table: $(BAND_LATE_CHECKS)/spares.csv

$(BAND_LATE_CHECKS)/spares.csv: $(BAND_LATE)/$(BAND_LATE_FINAL).odb scripts/spare_table.tcl
	$(call layout_check,scripts/spare_table.tcl,$(BAND_LATE_CHECKS)/spare_table.log,spare_table,CHECK_DEF=$(BAND_LATE)/$(BAND_LATE_FINAL).def CHECK_OUTPUT=$@.new SPARE_USED=$(BAND_LATE_USED))
	mv $@.new $@

$(USED_SPARE_CASES)/%.def: $(BAND_LATE)/$(BAND_LATE_FINAL).odb tests/cases/spares/%.tcl tests/cases/spares/apply.tcl
	$(call layout_check,tests/cases/spares/apply.tcl,$(USED_SPARE_CASES)/$*.apply.log,spare_case,CASE_INPUT=$(BAND_LATE)/$(BAND_LATE_FINAL).odb CASE_SCRIPT=tests/cases/spares/$*.tcl CASE_OUTPUT=$@.new)
	mv $@.new $@

$(USED_SPARE_CASES)/%.log: $(USED_SPARE_CASES)/%.def scripts/check_spares.tcl tests/cases/spares/used_messages.txt
	$(call layout_case,scripts/check_spares.tcl,$@.new,CHECK_DEF=$< CHECK_PLAN=$(SPARE_PLAN) CHECK_USED=$(BAND_LATE_USED) CHECK_SHOW=50)
	test "$$(cat $@.new.status)" -ne 0 && tail -n 1 $@.new | grep -qx 'check_spares: FAIL' \
	    || { echo "used spare case $*: the check did not fail"; exit 1; }
	message="$$(sed -n 's/^$*\t//p' tests/cases/spares/used_messages.txt)"; test -n "$$message" && grep -qF "$$message" $@.new \
	    || { echo "used spare case $*: no line with '$$message'"; exit 1; }
	grep -h 'FAIL' $@.new
	mv $@.new $@
	rm -f $@.new.status

band-late-spare-cases: band-late-spares $(USED_SPARE_CASE_NAMES:%=$(USED_SPARE_CASES)/%.log)
	@echo "band-late-spare-cases: $(words $(USED_SPARE_CASE_NAMES)) bad inputs failed as expected, the ECO's layout passed"

# MAP OF THE BAND LATENESS CHANGE
# doc/figures/band_late.png is drawn by this rule: the changed nets' wiring on the ECO layout, with the
# used spares and the north-east box drawn larger.
.PHONY: band-late-map

KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

band-late-map: $(BAND_LATE)/$(BAND_LATE_FINAL).odb scripts/change_map.py scripts/spare_map.py scripts/drop_map.py
	/usr/bin/python3 scripts/change_map.py $(BAND_LATE)/$(BAND_LATE_FINAL).def $(BAND_LATE)/8_1_routed_nets \
	    $(BAND_LATE_USED) doc/figures/band_late.png $(addprefix --lef ,$(KIT_LEFS) $(SRAM_LEFS))

# HAND-OFF VIEWS OF THE ECO
# Written in the patched copy from the ECO layout, with the spare table that marks the used spares.
.PHONY: band-late-views

# The copy's make must not write the table again without the used spares, so it takes it as it is (-o).
band-late-views: $(BAND_LATE_CHECKS)/spares.csv $(BAND_LATE)/$(BAND_LATE_FINAL).gds $(BAND_LATE)/design.json
	$(MAKE) -C $(BAND_LATE_SRC) BUILD=$(BAND_LATE_BUILD) FINAL=$(BAND_LATE_FINAL) THREADS=$(THREADS) \
	    -o $(BAND_LATE_BUILD)/checks/spares.csv views
	grep -q ',used$$' $(BAND_LATE_BUILD)/views/$(DESIGN)_spares.csv

# The domain check's bad input for the ECO: release 3.0's layout against the patched netlist, whose clamp
# of the band wait no spare clamp stands for there.
.PHONY: band-late-domains-case

band-late-domains-case: $(BAND_LATE_CHECKS)/domains_case.log

$(BAND_LATE_CHECKS)/domains_case.log: $(BUILD)/$(FINAL).odb $(BAND_LATE)/1_synth.v scripts/check_domains.tcl
	$(call layout_case,scripts/check_domains.tcl,$@.new,CHECK_DEF=$(BUILD)/$(FINAL).def CHECK_NETLIST=$(BAND_LATE)/1_synth.v)
	test "$$(cat $@.new.status)" -ne 0 && grep -q 'u_clamp_band_wait.* is not in the layout' $@.new \
	    || { echo "domain case: release 3.0's layout did not fail against the patched netlist"; exit 1; }
	grep -h 'FAIL' $@.new
	mv $@.new $@
	rm -f $@.new.status

# OWN CHECKS OF THE ECO LAYOUT
# They run in the patched copy, on the ECO's build folder, with the floorplan check on the final layout,
# since the ECO has no placement stage of its own. The spare check and its cases run here, against 3.0's
# spare plan and the ECO's list of used spare pins.
.PHONY: band-late-checks

BAND_LATE_OWN_CHECKS := check-domains check-clocks check-tm2 check-bus-wires switched-cells gatesim equiv \
    scan-shift clamp-sim clamp-sim-mask-bad kit-timing band-late-paths

band-late-checks: $(BAND_LATE)/$(BAND_LATE_FINAL).gds $(BAND_LATE)/design.json $(BAND_LATE)/1_synth.v
	$(MAKE) band-late-compare; compare=$$?; \
	$(MAKE) band-late-spare-cases band-late-spare-table band-late-domains-case; spares=$$?; \
	/usr/bin/python3 scripts/check_floorplan.py $(BAND_LATE)/$(BAND_LATE_FINAL).def $(BAND_LATE)/1_synth.v \
	    > $(BAND_LATE)/logs/check_floorplan.log 2>&1; floorplan=$$?; tail -n 3 $(BAND_LATE)/logs/check_floorplan.log; \
	$(MAKE) -C $(BAND_LATE_SRC) -k -j4 BUILD=$(BAND_LATE_BUILD) FINAL=$(BAND_LATE_FINAL) THREADS=$(THREADS) $(BAND_LATE_OWN_CHECKS) \
	    && test $$compare -eq 0 && test $$spares -eq 0 && test $$floorplan -eq 0

# SIGN-OFF
# From a clean checkout: release 3.0's flow to GDS, its own checks and its whole sign-off run, then the
# band lateness ECO to GDS, its own checks and its whole sign-off run. An own check that fails does not
# stop a sign-off run, but fails the target.

# RECORD=--record writes the run's figures to runs/signoff.csv.
RECORD ?=

signoff:
	$(MAKE) gds
	$(MAKE) -k -j4 own-checks; echo $$? > $(BUILD)/own_checks.status
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D stage=$(FINAL) $(RECORD); echo $$? > $(BUILD)/signoff.status
	$(MAKE) band-late-gds band-late-synth
	$(MAKE) band-late-checks; echo $$? > $(BAND_LATE)/own_checks.status
	signoff run signoff/$(DESIGN)_band_late.toml $(RECORD); echo $$? > $(BAND_LATE)/signoff.status
	test "$$(cat $(BUILD)/own_checks.status)" = 0 && test "$$(cat $(BUILD)/signoff.status)" = 0
	test "$$(cat $(BAND_LATE)/own_checks.status)" = 0 && test "$$(cat $(BAND_LATE)/signoff.status)" = 0

clean:
	rm -rf $(BUILD)

FORCE:
