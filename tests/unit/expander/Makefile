REPO := $(abspath ../../..)
BUILD ?= $(REPO)/build/expander/unit
SEEDS ?= 1 2 3 4
RANDOM_SEEDS ?= 5 6 7 8 9 10 11 12
SCALE ?= 2
THREADS ?= 2

# the simulator's command lines
include $(REPO)/tools/unit.mk

CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT := $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

# The expander's files are taken by pattern, so a new split of the RTL needs no edit here.
EXPANDER := $(sort $(wildcard $(REPO)/rtl/rip_expander*.sv))
RTL := $(REPO)/rtl/rip_pkg.sv $(REPO)/rtl/rip_clock_gate.sv $(EXPANDER)
BENCH := $(REPO)/model/rip_model_pkg.sv $(CURDIR)/tb_expander.sv
LIST := $(BUILD)/files.f

LANE_COUNTS := 8 4
RUNS := $(addprefix run_,$(LANE_COUNTS))
RANDOM_RUNS := $(addprefix random_,$(LANE_COUNTS))

.PHONY: all bad bad-drain bad-drain-late bad-unknown bad-polarity bad-polarity-ahead bad-polarity-skid bad-band-wait \
    bad-frame-sent clean \
    $(RUNS) $(RANDOM_RUNS)
all: $(RUNS) $(RANDOM_RUNS)

ifeq ($(EXPANDER),)
$(error no rtl/rip_expander*.sv found)
endif

$(LIST): $(RTL) $(BENCH)
	$(call unit_list,$@,$(RTL) $(BENCH),$(KIT))

# A run passes on exit code 0 with the testbench's PASS line. On failure the
# first errors are shown and the seed is added to the list in failed.
# $(call verdict,LOG,SEED)
verdict = if [ $$status -eq 0 ] && grep -q '^PASS LANES' $(1); then \
            grep -h '^powerup from' $(1); tail -n 1 $(1); \
          else \
            grep -m 10 '^ERROR' $(1); tail -n 3 $(1); failed="$$failed $(2)"; \
          fi

# RUNS
# Four-state, so the powerup phase starts with every flop and slot unknown.
# Every seed runs even after a failure, and the target fails at the end.
$(RUNS): run_%: $(LIST)
	@mkdir -p $(BUILD)/lanes$*; failed=""; \
	for seed in $(SEEDS); do \
	  echo "LANES $* seed $$seed"; \
	  $(call unit_sim,$(LIST),tb_expander,LANES=$*,$$seed,+start=unknown +scale=$(SCALE),$(BUILD)/lanes$*/seed$$seed.log); \
	  status=$$?; $(call verdict,$(BUILD)/lanes$*/seed$$seed.log,$$seed); \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL LANES=$* seeds$$failed"; exit 1; fi

# The powerup phase alone, with the expander two-state from random values.
$(RANDOM_RUNS): random_%: $(LIST)
	@mkdir -p $(BUILD)/lanes$*; failed=""; \
	for seed in $(RANDOM_SEEDS); do \
	  echo "LANES $* seed $$seed, random start"; \
	  $(call unit_sim_random,$(LIST),tb_expander,rip_expander,LANES=$*,$$seed,+start=random +powerup_only +scale=$(SCALE),$(BUILD)/lanes$*/random$$seed.log); \
	  status=$$?; $(call verdict,$(BUILD)/lanes$*/random$$seed.log,$$seed); \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL LANES=$* random start, seeds$$failed"; exit 1; fi

# BAD INPUTS
# Each target passes only if the testbench fails on its input, and fails if
# the line it changes is missing or not unique.
BAD_LANES ?= 8
BAD_SEED ?= 1

# A store window one slot short drops bits 126 and 127 of every dense word.
BAD := $(BUILD)/bad
WINDOW_19 := ^[[:space:]]*localparam[[:space:]]+int[[:space:]]+WINDOW_SLOTS[[:space:]]*=[[:space:]]*19[[:space:]]*;
WINDOW_18 := ^[[:space:]]*localparam[[:space:]]+int[[:space:]]+WINDOW_SLOTS[[:space:]]*=[[:space:]]*18[[:space:]]*;

bad: $(RTL) $(BENCH)
	rm -rf $(BAD) && mkdir -p $(BAD)/rtl
	cp $(RTL) $(BAD)/rtl/
	@found=$$(cat $(BAD)/rtl/rip_expander*.sv | grep -E -c '$(WINDOW_19)'); \
	if [ "$$found" != 1 ]; then \
	  echo "FAIL bad: 'localparam int WINDOW_SLOTS = 19;' found $$found times in rtl/rip_expander*.sv, expected once"; \
	  exit 1; \
	fi
	sed -E -i '/$(WINDOW_19)/s/=([[:space:]]*)19/=\118/' $(BAD)/rtl/rip_expander*.sv
	@changed=$$(cat $(BAD)/rtl/rip_expander*.sv | grep -E -c '$(WINDOW_18)'); \
	if [ "$$changed" != 1 ]; then echo "FAIL bad: the window line was not changed"; exit 1; fi
	@$(call unit_list,$(BAD)/files.f,$(addprefix $(BAD)/rtl/,$(notdir $(RTL))) $(BENCH),$(KIT))
	@if $(call unit_sim,$(BAD)/files.f,tb_expander,LANES=$(BAD_LANES),$(BAD_SEED),+start=unknown +scale=$(SCALE),$(BAD)/run.log); then \
	  tail -n 5 $(BAD)/run.log; echo "FAIL bad: the bench passed with a window of 18 slots"; exit 1; \
	fi; \
	grep -m 5 '^ERROR' $(BAD)/run.log; \
	if ! grep -q '^FAIL LANES' $(BAD)/run.log; then \
	  tail -n 5 $(BAD)/run.log; echo "FAIL bad: the bench stopped without its verdict"; exit 1; \
	fi; \
	grep '^FAIL LANES' $(BAD)/run.log; \
	echo "PASS bad: the bench fails with a window of 18 slots"

# A design that sees drain_req seven cycles late lets a line start after a
# request in beats 52 to 58 and reaches idle too late.
bad-drain: $(LIST)
	@if $(call unit_sim,$(LIST),tb_expander,LANES=$(BAD_LANES),$(BAD_SEED),+start=unknown +scale=$(SCALE) +drain_delay=7,$(BUILD)/bad-drain.log); then \
	  tail -n 5 $(BUILD)/bad-drain.log; echo "FAIL bad-drain: the bench passed with drain_req seven cycles late"; exit 1; \
	fi; \
	for message in 'started [0-9]* cycles after a drain request at beat' 'drain not idle 75 cycles'; do \
	  if ! grep -q "$$message" $(BUILD)/bad-drain.log; then \
	    echo "FAIL bad-drain: no error matching '$$message'"; exit 1; \
	  fi; \
	  grep -m 1 "$$message" $(BUILD)/bad-drain.log; \
	done; \
	echo "PASS bad-drain: the drain checks fail with drain_req seven cycles late"

# The decoder masks each offset's one-hot code with its use bit by AND, so a
# slot never written since power-up decodes to 0. The copy shifts the use bit
# by the offset instead. That gives the same toggles for every known slot, so
# only a run from unknown values tells the two apart. The powerup phase must
# pass on the RTL, fail on the copy with an unknown beat, and pass on the copy
# from random values.
UNKNOWN := $(BUILD)/bad-unknown
DECODE_MASKED := \{8\{use_offset\[k\]\}\}[[:space:]]*&[[:space:]]*\(8'd1[[:space:]]*<<[[:space:]]*offsets\[k\]\[6:4\]\)
DECODE_SHIFTED := 8'(use_offset[k]) << offsets[k][6:4]
POWERUP := +scale=$(SCALE) +powerup_only

# One cycle late, a request at beat 58 reaches the design at beat 59 and lets the next line go, which
# the documents allow only for requests in beats 59 to 63.
bad-drain-late: $(LIST)
	@if $(call unit_sim,$(LIST),tb_expander,LANES=$(BAD_LANES),$(BAD_SEED),+start=unknown +scale=$(SCALE) +drain_delay=1,$(BUILD)/bad-drain-late.log); then \
	  tail -n 5 $(BUILD)/bad-drain-late.log; echo "FAIL bad-drain-late: the bench passed with drain_req one cycle late"; exit 1; \
	fi; \
	if ! grep -q 'started [0-9]* cycles after a drain request at beat 58 ' $(BUILD)/bad-drain-late.log; then \
	  tail -n 5 $(BUILD)/bad-drain-late.log; echo "FAIL bad-drain-late: no error at beat 58"; exit 1; \
	fi; \
	grep -m 1 'after a drain request at beat 58 ' $(BUILD)/bad-drain-late.log; \
	echo "PASS bad-drain-late: a line let go on a request at beat 58 fails the drain check"

bad-unknown: $(LIST)
	rm -rf $(UNKNOWN) && mkdir -p $(UNKNOWN)/rtl
	cp $(RTL) $(UNKNOWN)/rtl/
	@found=$$(cat $(UNKNOWN)/rtl/rip_expander*.sv | grep -E -c "$(DECODE_MASKED)"); \
	if [ "$$found" != 1 ]; then \
	  echo "FAIL bad-unknown: the masked decode of high[k] found $$found times in rtl/rip_expander*.sv, expected once"; \
	  exit 1; \
	fi
	sed -E -i "s/$(DECODE_MASKED)/$(DECODE_SHIFTED)/" $(UNKNOWN)/rtl/rip_expander*.sv
	@changed=$$(cat $(UNKNOWN)/rtl/rip_expander*.sv | grep -F -c "$(DECODE_SHIFTED)"); \
	if [ "$$changed" != 1 ]; then echo "FAIL bad-unknown: the decode line was not changed"; exit 1; fi
	@$(call unit_list,$(UNKNOWN)/files.f,$(addprefix $(UNKNOWN)/rtl/,$(notdir $(RTL))) $(BENCH),$(KIT))
	@$(call unit_sim,$(LIST),tb_expander,LANES=$(BAD_LANES),$(BAD_SEED),+start=unknown $(POWERUP),$(UNKNOWN)/rtl.log); \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS LANES' $(UNKNOWN)/rtl.log; then \
	  tail -n 5 $(UNKNOWN)/rtl.log; echo "FAIL bad-unknown: the powerup phase failed on the RTL"; exit 1; \
	fi; \
	grep -h '^powerup from' $(UNKNOWN)/rtl.log
	@if $(call unit_sim,$(UNKNOWN)/files.f,tb_expander,LANES=$(BAD_LANES),$(BAD_SEED),+start=unknown $(POWERUP),$(UNKNOWN)/run.log); then \
	  tail -n 5 $(UNKNOWN)/run.log; echo "FAIL bad-unknown: the bench passed with the shifted decode"; exit 1; \
	fi; \
	if ! grep -q '^FAIL LANES' $(UNKNOWN)/run.log || ! grep -q 'unknown value on the bitmap stream' $(UNKNOWN)/run.log; then \
	  tail -n 5 $(UNKNOWN)/run.log; echo "FAIL bad-unknown: no unknown beat reported before the verdict"; exit 1; \
	fi; \
	grep -m 2 '^ERROR' $(UNKNOWN)/run.log; \
	grep '^FAIL LANES' $(UNKNOWN)/run.log
	@$(call unit_sim_random,$(UNKNOWN)/files.f,tb_expander,rip_expander,LANES=$(BAD_LANES),$(BAD_SEED),+start=random $(POWERUP),$(UNKNOWN)/random.log); \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS LANES' $(UNKNOWN)/random.log; then \
	  tail -n 5 $(UNKNOWN)/random.log; echo "FAIL bad-unknown: the copy failed from random values, so the input does not need a four-state run"; exit 1; \
	fi; \
	tail -n 1 $(UNKNOWN)/random.log; \
	echo "PASS bad-unknown: only the four-state run fails with the shifted decode"

# COPIES OF THE RTL
# Each copy changes one line of the expander, and the testbench runs a few phases on it. The polarity
# copies run the powerup phase and the polarity phases alone, which takes a few seconds.
POLARITY_RUN := +start=unknown +scale=$(SCALE) +polarity_only
COMPLEMENT := output_pixels = prefix_pixels ^ {128{prefix_negative}};
COMPLEMENT_NONE := output_pixels = prefix_pixels;
COMPLEMENT_AHEAD := output_pixels = prefix_pixels ^ {128{select_negative}};
OUTPUT_INPUT := .in_pixels    (output_pixels),
OUTPUT_INPUT_SKID := .in_pixels    ((pix_tvalid && !pix_tready) ? prefix_pixels : output_pixels),

# $(call rtl_copy,TARGET,FOLDER,TEXT,REPLACEMENT,PLUSARGS)
define rtl_copy
	rm -rf $(2) && mkdir -p $(2)/rtl
	cp $(RTL) $(2)/rtl/
	@found=$$(cat $(2)/rtl/rip_expander*.sv | grep -F -c '$(3)'); \
	if [ "$$found" != 1 ]; then \
	  echo "FAIL $(1): '$(3)' found $$found times in rtl/rip_expander*.sv, expected once"; \
	  exit 1; \
	fi
	FROM='$(3)' TO='$(4)' perl -pi -e 's/\Q$$ENV{FROM}\E/$$ENV{TO}/' $(2)/rtl/rip_expander*.sv
	@changed=$$(cat $(2)/rtl/rip_expander*.sv | grep -F -c '$(4)'); \
	if [ "$$changed" != 1 ]; then echo "FAIL $(1): the line was not changed"; exit 1; fi
	@$(call unit_list,$(2)/files.f,$(addprefix $(2)/rtl/,$(notdir $(RTL))) $(BENCH),$(KIT))
	@if $(call unit_sim,$(2)/files.f,tb_expander,LANES=$(BAD_LANES),$(BAD_SEED),$(5),$(2)/run.log); then \
	  tail -n 5 $(2)/run.log; echo "FAIL $(1): the bench passed on the copy"; exit 1; \
	fi; \
	if ! grep -q '^FAIL LANES' $(2)/run.log; then \
	  tail -n 5 $(2)/run.log; echo "FAIL $(1): the bench stopped without its verdict"; exit 1; \
	fi; \
	grep -m 3 '^ERROR' $(2)/run.log; \
	grep '^FAIL LANES' $(2)/run.log
endef

# Without the complement, as in release 2.0, an empty beat of a negative frame comes out as zeros.
bad-polarity: $(RTL) $(BENCH)
	$(call rtl_copy,bad-polarity,$(BUILD)/bad-polarity,$(COMPLEMENT),$(COMPLEMENT_NONE),$(POLARITY_RUN))
	@if ! grep -q -E '^ERROR .*, negative\) beat [0-9]+: got 0{32} expected f{32}' $(BUILD)/bad-polarity/run.log; then \
	  echo "FAIL bad-polarity: no empty beat of a negative frame was reported"; exit 1; \
	fi
	@echo "PASS bad-polarity: the bench fails without the complement"

# Taking the flag from the select stage, three beats ahead of the beat it complements, changes the
# polarity on the last three beats of a frame.
bad-polarity-ahead: $(RTL) $(BENCH)
	$(call rtl_copy,bad-polarity-ahead,$(BUILD)/bad-polarity-ahead,$(COMPLEMENT),$(COMPLEMENT_AHEAD),$(POLARITY_RUN))
	@if ! grep -q -E '^ERROR .* beat 6[1-3]: got' $(BUILD)/bad-polarity-ahead/run.log \
	    || grep -q -E '^ERROR .* beat ([0-9]|[1-5][0-9]|60): ' $(BUILD)/bad-polarity-ahead/run.log; then \
	  echo "FAIL bad-polarity-ahead: the errors shown are not confined to beats 61 to 63"; exit 1; \
	fi
	@echo "PASS bad-polarity-ahead: the bench fails on the last three beats before each change"

# A beat that the skid register takes while pix_tready is low is loaded without the complement. At
# full rate the skid is never used and the phase must pass.
bad-polarity-skid: $(RTL) $(BENCH)
	$(call rtl_copy,bad-polarity-skid,$(BUILD)/bad-polarity-skid,$(OUTPUT_INPUT),$(OUTPUT_INPUT_SKID),$(POLARITY_RUN))
	@grep -E '^polarity/' $(BUILD)/bad-polarity-skid/run.log; \
	if ! grep -q -E '^polarity/full .*, 0 errors$$' $(BUILD)/bad-polarity-skid/run.log \
	    || ! grep -q -E '^polarity/alternate .*, [1-9][0-9]* errors$$' $(BUILD)/bad-polarity-skid/run.log; then \
	  echo "FAIL bad-polarity-skid: expected errors in the phase with pix_tready low in alternate cycles alone"; exit 1; \
	fi
	@echo "PASS bad-polarity-skid: the bench fails on beats that pass the skid register"

# BAND WAIT
# Without the stretch a pause of one cycle between two bands keeps band_wait high for one cycle, which
# a reg_clk edge in one of its two phases misses. The testbench runs the powerup phase and the wait
# phase alone, and every error shown must be one of the two that the pauses give.
WAIT_RUN := +start=unknown +scale=$(SCALE) +wait_only
STRETCHED := assign band_wait = band_wait_now || band_wait_last;
UNSTRETCHED := assign band_wait = band_wait_now;
WAIT_ERRORS := ^ERROR [0-9]+: band [0-9]+( \(inside a frame\): band_wait high for [0-9]+ cycles in 1 runs over a pause of [0-9]+ cycles, expected [0-9]+|: a reg_clk edge at (even|odd) clk edges misses the pause of 1 cycles before it)$$

bad-band-wait: $(RTL) $(BENCH)
	$(call rtl_copy,bad-band-wait,$(BUILD)/bad-band-wait,$(STRETCHED),$(UNSTRETCHED),$(WAIT_RUN))
	@log=$(BUILD)/bad-band-wait/run.log; \
	if grep '^ERROR' $$log | grep -q -v -E '$(WAIT_ERRORS)'; then \
	  grep '^ERROR' $$log | grep -v -E '$(WAIT_ERRORS)' | head -n 3; echo "FAIL bad-band-wait: an error other than the pauses' was reported"; exit 1; \
	fi; \
	if ! grep -q -E '^ERROR .*band_wait high for 1 cycles in 1 runs over a pause of 1 cycles, expected 2$$' $$log \
	    || ! grep -q -E '^ERROR .*a reg_clk edge at even clk edges misses' $$log \
	    || ! grep -q -E '^ERROR .*a reg_clk edge at odd clk edges misses' $$log; then \
	  echo "FAIL bad-band-wait: no one-cycle pause missed at even and at odd reg_clk edges was reported"; exit 1; \
	fi
	@echo "PASS bad-band-wait: the bench fails on one-cycle pauses without the stretch"

# FRAME SENT
# Taken from every line's last beat, the pulse comes at each line end and not only at the frame's.
FRAME_SENT := assign frame_sent = frame_done;
FRAME_SENT_LINE := assign frame_sent = pix_tvalid && pix_tready && pix_tlast;

bad-frame-sent: $(RTL) $(BENCH)
	$(call rtl_copy,bad-frame-sent,$(BUILD)/bad-frame-sent,$(FRAME_SENT),$(FRAME_SENT_LINE),$(POLARITY_RUN))
	@if ! grep -q -E '^ERROR [0-9]+: frame_sent 1 at line [0-9]+ beat 63' $(BUILD)/bad-frame-sent/run.log; then \
	  echo "FAIL bad-frame-sent: no frame_sent pulse at a line end inside a frame was reported"; exit 1; \
	fi
	@echo "PASS bad-frame-sent: the bench fails on a frame_sent pulse at every line end"

clean:
	rm -rf $(BUILD)
