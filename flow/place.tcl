source flow/scan.tcl
source flow/domains.tcl
source flow/reset_tree.tcl

# SYNTHESIS BUFFERS
# Synthesis buffered the nets before the cells had places. Repair buffers them again once they have.

remove_buffers

# GLOBAL PLACEMENT
# Timing-driven placement also buffers and sizes on the way. Without it the placed slack of the
# expander's line-buffer read was 4 ns worse. Routability-driven placement swells the cells where
# global routes crowd, mostly around the expander's line bitmap.

global_placement -density 0.65 -timing_driven -routability_driven

# SCAN CHAINS

stitch_scan_chains

# CORE RESET TREE

build_reset_tree 8 {{sg13g2_buf_4 150} {sg13g2_buf_8 400} {sg13g2_buf_8 1000} {sg13g2_buf_16 1e6}} sg13g2_buf_8 400

# REPAIR
# This also builds the buffer tree of scan_en, which now reaches every flop. The reset tree is held:
# repair would size its buffers down for the slack they have and string slow chains on its wires.
# The stage reads the functional constraints, where scan_en is 0. With scan_en free, its paths
# into 28,000 flops at the functional clock, which no mode asks for, took the repair's whole effort.

estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT

join_domains
gather_strays
keep_bus_stages
detailed_placement

# SECOND REPAIR
# The domain upkeep moves repaired cells into their own domains, which lengthens some of the wires
# that the first repair sized for, so setup is repaired once more on the legal placement.

estimate_parasitics -placement
repair_timing -setup
join_domains
gather_strays
keep_bus_stages
detailed_placement
connect_supplies
check_placement -verbose

# CORE RESET REPORT

estimate_parasitics -placement
puts [report_reset_tree]
