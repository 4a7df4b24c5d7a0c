source flow/reset_tree.tcl

set reports $::env(FLOW_REPORTS)

# PARASITICS
# Placement estimates up to the clock trees, global routes after global routing, and extraction of
# the routed wires at the end.

switch $::env(FLOW_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction     {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
        write_spef $reports.spef
        read_spef $reports.spef
    }
}

# SETUP

report_worst_slack -max -digits 3 > $reports.setup.txt
report_tns -max -digits 3 >> $reports.setup.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $reports.setup.txt

# HOLD

report_worst_slack -min -digits 3 > $reports.hold.txt
report_tns -min -digits 3 >> $reports.hold.txt
foreach corner {fast slow} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 >> $reports.hold.txt
}

# CLOCKS AND RESET

report_clock_latency -digits 3 > $reports.clocks.txt
report_clock_skew -digits 3 >> $reports.clocks.txt
report_clock_skew -hold -digits 3 >> $reports.clocks.txt
set handle [open $reports.clocks.txt a]
foreach clock {clk reg_clk} {
    foreach corner {slow fast} {
        puts $handle [format "mean arrival %s %s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
puts $handle [report_reset_tree]
close $handle

# ELECTRICAL

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports.electrical.txt

# CELLS

report_design_area > $reports.area.txt
report_cell_usage >> $reports.area.txt
