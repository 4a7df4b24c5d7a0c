source flow/domains.tcl

# SHIFT HOLD
# The session reads the shift constraints, where every scan flop takes its scan input, so that hold
# repair sees the paths between the flops of each chain.

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03 {*}$hold_repair_options

# SCAN ENABLE
# The functional constraints hold scan_en at 0, so no other session sees its slew. Its tree reached
# the bitmap's word clock gates with 3.0 ns of slew, over their 2.5 ns limit.

repair_design

# DETAILED PLACEMENT

join_domains
gather_strays
keep_bus_stages
detailed_placement
connect_supplies
check_placement -verbose
