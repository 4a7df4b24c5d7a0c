source flow/domains.tcl
source flow/reset_tree.tcl
source flow/clocks.tcl

# CLOCK TREES
# Three trees: clk from its pin over the box, the strip and the channel to the always-on registers
# and the clock gate, the switched tree behind that gate, and reg_clk in the box. The builder
# balances the gated tree against the always-on clk tree, and reg_clk is brought to the same
# insertion below. The Liberty fanout limit of 8 also binds the clock nets, so no leaf cluster may
# be larger. The tools' options bound the skew.

# The builder gives the SRAMs a tree of their own, which clocked them about 0.5 ns after the registers
# that take their read data. Their clock pins leave the net for the build and are hung on the
# registers' tree afterwards.

set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -sink_clustering_size 8 {*}$cts_options

# SRAM CLOCKS
# Each SRAM port is clocked by a buffer hung above the leaf of its registers.

foreach entry $macro_clocks {
    lassign $entry clock_pin original_net
    set macro [$clock_pin getInst]
    hang_sram_clock $macro [lindex [split [[$clock_pin getMTerm] getName] _] 0] $clock_pin
}
foreach entry $macro_clocks {
    set net [lindex $entry 1]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival at the registers, which the constraints
# measure once they know the tree is built.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ALWAYS-ON CLK AND REG_CLK DELAY
# The builder balances each clock on its own, and the reg_clk tree in the box is about 2 ns shorter
# than the clk tree across the die. The always-on clk delay chain brings the always-on registers to
# the switched ones' mean arrival, and the reg_clk delay chain then brings the registers where the
# two clocks meet to one insertion delay.

set aon_gap [balance_aon_clock [[ord::get_db] findMaster sg13g2_buf_4] {estimate_parasitics -placement}]
puts [format "cts: always-on clk delay chain of %d buffers, switched clk arrives %.3f ns after it" \
    [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clk_aon_delay_*]] $aon_gap]
set gap [balance_crossing_clocks [[ord::get_db] findMaster sg13g2_buf_4] {estimate_parasitics -placement}]
puts [format "cts: reg_clk delay chain of %d buffers, clk arrives %.3f ns after reg_clk where they meet" \
    [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] reg_clk_delay_*]] $gap]

report_clock_latency -digits 3
report_clock_skew -digits 3

# REPAIR
# Setup and hold at both corners in functional use. Hold into the SRAMs needs about 0.1 ns more
# than their views give. That margin is laid on their clock pins as hold uncertainty for this
# session only, because as a margin for every endpoint it took 9,600 hold buffers, most of them
# between neighbouring flops of the scan chains. The shift paths are repaired again in a session
# of their own, with the shift constraints.

set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match *_CLK [[$iterm getMTerm] getName]]} {
                lappend macro_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
set_clock_uncertainty -hold 0.15 [get_pins $macro_clock_pins]

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.03 -setup_margin 0.3 {*}$hold_repair_options

# DETAILED PLACEMENT

join_domains
gather_strays
keep_bus_stages
detailed_placement
connect_supplies
check_placement -verbose

# REPORT

estimate_parasitics -placement
report_clock_latency -digits 3
puts [report_reset_tree]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
