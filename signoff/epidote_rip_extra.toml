# The kit's extra DRC rules, run once on a release layout with DRC alone:
#   signoff run signoff/epidote_rip_extra.toml --only drc --out build/signoff/extra_rules
include = "signoff/epidote_rip_setup.toml"
name = "epidote_rip"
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

[decks]
extra_rules = true
