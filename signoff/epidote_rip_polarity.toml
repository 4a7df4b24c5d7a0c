# The sign-off configuration of release 2.1, the polarity ECO on release 2.0's repaired layout. The
# design is the patched copy of the sources that make writes under the ECO's build folder.
include = "signoff/epidote_rip_setup.toml"
design = "$build/design.json"

[vars]
stage = "8_polarity"
build = "build/polarity"

[files]
synth = "$build/1_synth.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

[decks]
extra_rules = false

# FROZEN
# The ECO keeps release 2.0's ports, pin shapes and order, outline and placement. A cell of 2.0 is
# removed only where a new cell takes its filler site, or where the change leaves it without a
# function (a buffer of the prefix's output that fed only the output stage). The frozen check leaves
# fillers out and fails on a listed name that matches no change, so the list below holds the other
# removed cells alone, and the stages' lists of changes name every filler removed.

[frozen]
start = "build/epidote_rip/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "fillers whose sites the ECO's new cells take, and buffers that fed only the output stage's old loads"
# REMOVED CELLS (written by scripts/frozen_except.py from the ECO stage's list of changes)
except = []
# END OF REMOVED CELLS

# TARGETS
# No start cell moves. The cells added, fillers aside as sign-off counts them, are bounded in the
# specification (Release 2.1) at 430: the change's 191 cells, two copied gates for each of the 20
# registers made as twins and 20 copied repeaters on the message's way to lane 0, one repair cell for
# each of the 50 new nets that run far, and at most one buffer for each of the 128 bits of the output
# stage in the repair of the routed change.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 430

# FAULTS
# Two faulty variants of the change, applied to the patched copy, must each fail the patched bench.

[[fault]]
patch = "eco/polarity/faults/complement_at_output.patch"
fails = "bench"

[[fault]]
patch = "eco/polarity/faults/flag_without_pipeline.patch"
fails = "bench"
