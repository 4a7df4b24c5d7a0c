# TIMING ON SIGN-OFF'S PARASITICS
# One mode and one corner a session, on the extraction that sign-off made of the same layout.

set corner $::env(FLOW_CORNERS)
set spef [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C
    slow_kit slow_1p08V_125C typ_kit typ_1p20V_25C fast_kit fast_1p32V_m40C} $corner]
read_spef -corner $corner $::env(FLOW_EXTRACTION)/$spef.spef

set line [format "%s %s setup %.4f hold %.4f" $::env(FLOW_MODE) $corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "correlate: $line"
set handle [open $::env(FLOW_REPORTS).correlation.txt a]
puts $handle $line
close $handle

# WORST PATHS
report_checks -path_delay max -group_path_count 1 -digits 3 > $::env(FLOW_REPORTS).setup.txt
report_checks -path_delay min -group_path_count 1 -digits 3 > $::env(FLOW_REPORTS).hold.txt
