source flow/domains.tcl

# SHIFT HOLD
# The session reads the shift constraints, where every scan flop takes its scan input, so that hold
# repair sees the paths between the flops of each chain.

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03

# DETAILED PLACEMENT

join_domains
gather_strays
keep_bus_stages
detailed_placement
connect_supplies
check_placement -verbose
