source flow/domains.tcl

set reports $::env(FLOW_REPORTS)

# DETAILED ROUTE

detailed_route -output_drc $reports.drc.rpt -verbose 1

# CHECKS

check_antennas -report_file $reports.antenna.rpt
check_placement -verbose
connect_supplies
