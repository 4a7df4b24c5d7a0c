# The sign-off configuration of the design. What it shares with the configuration of the kit's extra
# DRC rules (epidote_rip_extra.toml) is in epidote_rip_setup.toml.
include = "signoff/epidote_rip_setup.toml"
design = "design.json"

# The last layout stage and the flow's build folder. The ECO stage reads sign-off's extraction of the
# routed stage (-D stage=6_final).
[vars]
stage = "7_eco"
build = "build/epidote_rip"

[files]
synth = "$build/1_synth.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

# DECKS
# The kit's extra rules run in parts of one core each, take over an hour on this die and need about
# 15 GB beside the rest of sign-off, and a release run of a design of this size leaves them out, so they
# are off here. They are run once on a release layout with DRC alone.

[decks]
extra_rules = false

# FAULTS
# Two faulty variants of the bitmap polarity (specification, Release 2.1), as patches on the RTL, must
# each fail the bench: the complement taken at the output register's input, so that the skid register
# keeps a beat uncomplemented, and the complement following the flag of the line being read rather
# than the flag carried with each beat.

[[fault]]
patch = "tests/cases/faults/complement_at_output.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/flag_without_pipeline.patch"
fails = "bench"

# Two faulty variants of the band lateness flag (specification, Release 3.1): the bit set in the gap
# between frames, and the bit set when back-pressure stalls the readout.

[[fault]]
patch = "tests/cases/faults/band_late_set_between_frames.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/band_late_set_on_backpressure.patch"
fails = "bench"

# Three faulty variants that give release 3.1's behaviour at the ports back, each of which the bench
# must catch: a write channel offered alone and dropped, an abort after an abort left unreported, and
# rendering that falls between a band's build and its first line.

[[fault]]
patch = "tests/cases/faults/write_channel_alone_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abort_after_abort_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/rendering_gap.patch"
fails = "bench"
