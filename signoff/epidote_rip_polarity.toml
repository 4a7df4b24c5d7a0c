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
