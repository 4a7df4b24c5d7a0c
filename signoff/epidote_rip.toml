# The sign-off configuration. Everything but the DRC decks is in epidote_rip_setup.toml, which the
# configuration of the kit's extra DRC rules (epidote_rip_extra.toml) includes too.
include = "signoff/epidote_rip_setup.toml"

# DECKS
# The kit's extra rules run in parts of one core each, take over an hour on this die and need about
# 15 GB beside the rest of sign-off, and a release run of a design of this size leaves them out, so they
# are off here. They are run once on a release layout with DRC alone.

[decks]
extra_rules = false
