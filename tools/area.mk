# AREA BREAKDOWN
# Cell count and area by category, for the synthesized netlist and each stage of AREA_STAGES, side by
# side in $(AREA)/area.txt. The run on the netlist writes the list of synthesized cells that every
# stage is compared with. A cell that fits no category fails the run.

.PHONY: area

AREA ?= $(BUILD)/area
AREA_STAGES ?= $(FINAL)

# $(call area_breakdown,INPUT,STAGE)
define area_breakdown
	rm -f $(AREA)/$(2).area.tsv
	$(call layout_check,scripts/area_breakdown.tcl,$(AREA)/$(2).log,area_breakdown,FLOW_THREADS=1 AREA_TOP=$(DESIGN) \
	    AREA_INPUT=$(1) AREA_REFERENCE=$(AREA)/1_synth.cells AREA_OUTPUT=$(AREA)/$(2).area.tsv)
	test -s $(AREA)/$(2).area.tsv
endef

$(AREA)/1_synth.area.tsv: $(BUILD)/1_synth.v scripts/area_breakdown.tcl
	$(call area_breakdown,$<,1_synth)

$(AREA)/%.area.tsv: $(BUILD)/%.odb $(AREA)/1_synth.area.tsv scripts/area_breakdown.tcl
	$(call area_breakdown,$<,$*)

area: $(AREA)/1_synth.area.tsv $(foreach stage,$(AREA_STAGES),$(AREA)/$(stage).area.tsv) scripts/area_table.py
	/usr/bin/python3 scripts/area_table.py $(filter %.area.tsv,$^) > $(AREA)/area.txt
	cat $(AREA)/area.txt
