# ROUTE OF A METAL-ONLY CHANGE
# laypnr's detailed router cures antenna violations with repeaters where it times the design.
# -bridge_antennas keeps it to metal bridges, and -no_timing to the guides, since the route of a
# metal-only change adds no cell and the session reads no constraints. The file stands apart from the
# stages' options, so that a change here redoes only the change's route.
set metal_change_route_options {-bridge_antennas -no_timing}
