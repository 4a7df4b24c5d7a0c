set reports $::env(FLOW_REPORTS)

estimate_parasitics -placement

# SETUP

report_worst_slack -max -digits 3 > $reports.setup.txt
report_tns -max -digits 3 >> $reports.setup.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $reports.setup.txt

# HOLD

report_worst_slack -min -digits 3 > $reports.hold.txt
report_tns -min -digits 3 >> $reports.hold.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $reports.hold.txt

# ELECTRICAL AND CONSTRAINTS

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports.electrical.txt
check_setup -verbose > $reports.constraints.txt

# CELLS

report_design_area > $reports.area.txt
report_cell_usage >> $reports.area.txt
