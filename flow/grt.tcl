source flow/domains.tcl
source flow/reset_tree.tcl
source flow/clocks.tcl

set reports $::env(FLOW_REPORTS)

# SRAM CLOCKS
# The tree stage's repair moved registers between leaves, so each SRAM's clock copy is hung again
# where its registers now are.

puts "grt: [rehang_sram_clocks] SRAM clock copies moved"

# GLOBAL ROUTE
# The layer adjustments of the setup hold back most of Metal2 and Metal3 at the cells' pins.

global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON GLOBAL ROUTES
# Routed and extracted, the expander's bitmap read came out up to 0.8 ns worse than on the global
# routes, so setup repair here keeps a margin of 0.5 ns. Hold repair keeps 0.3 ns of setup slack,
# because a delay cell on a shared stretch of that read cost it 0.77 ns once routed. The hold margin
# of 0.04 ns covers the estimates only, since the repair of the routed layout mends hold on sign-off's
# own extraction and views.

repair_design
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin 0.04 -setup_margin 0.3 {*}$hold_repair_options

# ANTENNAS
# The diodes keep a margin under the kit's ratios, because detailed routing lengthens some wires.

repair_antennas sg13g2_antennanp -ratio_margin 20

# DETAILED PLACEMENT

join_domains
gather_strays
keep_bus_stages
detailed_placement

# GLOBAL ROUTE AGAIN
# Legalization moved cells next to the diodes, and an incremental route keeps the overflow of
# the routes it does not touch, so the whole design is routed again. Some long nets take new
# detours then (in L26 four nets between the lanes and the expander reached 3.6 to 4.6 ns of
# slew), so the last repair on these routes begins with the electrical limits, and is followed by
# an incremental route of the nets it changed.

global_route -congestion_report_file $reports.congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin 0.04 -setup_margin 0.3 {*}$hold_repair_options

join_domains
gather_strays
keep_bus_stages
detailed_placement
global_route -end_incremental

# FILL
# Fill cells alone: the kit's decap cells break its Metal1 rule M1.b once routed. Fill has no pins,
# so the guides stand.

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
join_by_rows
connect_supplies
check_placement -verbose

# REPORT

estimate_parasitics -global_routing
puts [report_reset_tree]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
