set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Scan flops come in after the floorplan, and latches are barred so that an inferred one stops the run.

set dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1}
# The cells' views are the flow platform's copy, which sign-off and every layout stage read too.
read_liberty -dont_use $dont_use $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef -library $kit/sg13g2_sram/lef/${macro}.lef
}

# REGISTERS AND HIERARCHY
# Every register of the RTL keeps its name and polarity, so that sign-off's RTL check can pair them.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops -keep_cells

# The units stay whole, so that every cell carries its unit's path and the floorplan can put it in
# its power domain.
set_keep_hierarchy $::env(SYNTH_UNITS)

# RTL

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD

synthesize -stages $out/stages

# A clock gate holds a latch of its own, which is wanted.
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
    if {![string match *lgcp* [get_property $cell ref_name]]} {
        lappend latches [get_full_name $cell]
    }
}
if {[llength $latches]} {
    puts "ERROR: [llength $latches] latches in the netlist, such as [lindex $latches 0]"
    exit 1
}

# REPORTS

report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
stat > $out/units.txt
report_checks -path_count 20 -group_path_count 5 -digits 3 > $out/paths.txt
report_wns -digits 3 > $out/wns.txt
report_tns -digits 3 > $out/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat -paths $out/netlist.v
