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

# THE BENCH
# The bench and the reference model in tb/ and model/ are the released ones and are not edited. The
# project's bench is those files with the patches in tests/bench/ applied, written under build/bench/,
# which design.json names.

BENCH := build/bench
BENCH_PATCHES := tests/bench/tb.patch tests/bench/model.patch
BENCH_MODEL := $(BENCH)/model/rip_model_pkg.sv
BENCH_PACKAGE := $(BENCH)/tb/rip_bench_pkg.sv
BENCH_TOP := $(BENCH)/tb/epidote_rip_tb.sv

.PHONY: bench-src

bench-src: $(BENCH)/done

$(BENCH)/stamps/src.sha: FORCE
	$(call stamp,$(sort $(wildcard tb/*.sv model/*.sv)) $(BENCH_PATCHES),)

$(BENCH)/done: $(BENCH)/stamps/src.sha
	rm -rf $(BENCH)/tb $(BENCH)/model $@
	mkdir -p $(BENCH)/tb $(BENCH)/model
	cp tb/*.sv $(BENCH)/tb/
	cp model/*.sv $(BENCH)/model/
	for patch in $(BENCH_PATCHES); do \
	    patch -d $(BENCH) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(BENCH_MODEL) $(BENCH_PACKAGE) $(BENCH_TOP): $(BENCH)/done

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
    check-spares-cases switched-cells gatesim equiv scan-shift clamp-sim clamp-sim-mask-bad kit-timing kit-timing-case

# TIMING WITH BOTH REVISIONS OF THE CELL VIEWS
# Sign-off times the cells with the flow platform's copy of their views (0.1.3). A chip flow reads the
# kit's own, a newer revision (0.1.4), so every mode is timed with both at the slow and fast corners, on
# sign-off's extraction, one mode and corner a session as sign-off does. Setup is judged at the slow
# corner and hold at both, and any negative slack fails.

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

# The table's bad input: hand-written slacks with one hold miss at the slow corner with the kit's views.
.PHONY: kit-timing-case

kit-timing-case: scripts/kit_timing_table.py tests/cases/kit_timing/slow_kit_hold_miss.txt
	! /usr/bin/python3 scripts/kit_timing_table.py tests/cases/kit_timing/slow_kit_hold_miss.txt > $(BUILD)/kit_timing_case.log 2>&1
	tail -n 1 $(BUILD)/kit_timing_case.log | grep -x 'kit_timing: FAIL, func hold -0.012 ns at slow_kit'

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

# SIGN-OFF
# From a clean checkout: the flow to GDS, the own checks and the whole sign-off run. An own check that
# fails does not stop the sign-off run, but fails the target.

# RECORD=--record writes the run's figures to runs/signoff.csv.
RECORD ?=

signoff: bench-src
	$(MAKE) gds
	$(MAKE) -k -j4 own-checks; echo $$? > $(BUILD)/own_checks.status
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D stage=$(FINAL) $(RECORD); echo $$? > $(BUILD)/signoff.status
	test "$$(cat $(BUILD)/own_checks.status)" = 0 && test "$$(cat $(BUILD)/signoff.status)" = 0

clean:
	rm -rf $(BUILD)

FORCE:
