source flow/domains.tcl

set reports $::env(FLOW_REPORTS)

# DETAILED ROUTE

detailed_route -output_drc $reports.drc.rpt -verbose 1

# CHECKS

check_antennas -report_file $reports.antenna.rpt
check_placement -verbose

# SUPPLIES
# The router's antenna repair adds diodes and fill of its own, which join the domain of their rows.

join_by_rows
connect_supplies
