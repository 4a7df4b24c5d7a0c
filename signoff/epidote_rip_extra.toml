# The kit's extra DRC rules, run once on a release layout with DRC alone:
#   signoff run signoff/epidote_rip_extra.toml --only drc --out build/signoff/extra_rules
include = "signoff/epidote_rip_setup.toml"
name = "epidote_rip"

[decks]
extra_rules = true
