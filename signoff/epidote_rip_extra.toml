# The kit's extra DRC rules, run once on a release layout with DRC alone:
#   signoff run signoff/epidote_rip_extra.toml --only drc --out build/signoff/extra_rules
# Everything else is the sign-off configuration's; a release run of this size leaves these rules out.
include = "signoff/epidote_rip.toml"
name = "epidote_rip"

[decks]
extra_rules = true
