# SYNTHESIS
# $(call synthesize,OUTPUT_FOLDER), with the design's sources and settings in the environment

synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }

SYNTHESIS_FILES := tools/tools.mk tools/synth.tcl

# LAYOUT
# $(call lay_out,LOG_FILE), with the stage's scripts and settings in the environment

lay_out = laypnr -no_splash -threads $(THREADS) -exit flow/stage.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# $(call lay_out_script,SCRIPT,LOG_FILE), for a session that reads no stage database
lay_out_script = laypnr -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

LAYOUT_FILES := tools/tools.mk
