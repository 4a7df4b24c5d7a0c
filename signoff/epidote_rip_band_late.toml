# The sign-off configuration of release 3.1, the band lateness ECO in the metal and via masks of release
# 3.0's final layout. The design is the patched copy of the sources that make writes under the ECO's
# build folder.
include = "signoff/epidote_rip_setup.toml"
design = "$build/design.json"

[vars]
stage = "8_band_late"
build = "build/band_late"

[files]
synth = "$build/1_synth.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

[decks]
extra_rules = false

# FROZEN
# The change alters metal and via masks alone. The base layers (every cell in its place, fill included),
# the clock tree, the ports, pin shapes and order, the outline, and the top metals and their vias, which
# carry only the power grid, are release 3.0's.

[frozen]
start = "build/epidote_rip/7_eco.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# TARGETS
# No cell is added, removed, resized or moved. The nets rerouted are at most the change's own nets as
# the specification (Release 3.1) counts them.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# FAULTS
# Two faulty variants of the change, applied to the patched copy, must each fail the patched bench: the
# bit set in the gap between frames, and the bit set when back-pressure stalls the readout.

[[fault]]
patch = "eco/band_late/faults/set_between_frames.patch"
fails = "bench"

[[fault]]
patch = "eco/band_late/faults/set_on_backpressure.patch"
fails = "bench"
