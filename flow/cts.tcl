source flow/domains.tcl
source flow/reset_tree.tcl

# CLOCK TREES
# Three trees: clk from its pin over the box, the strip and the channel to the always-on registers
# and the clock gate, the switched tree behind that gate, and reg_clk in the box. The builder
# balances the gated tree against the always-on clk tree, and reg_clk is brought to the same
# insertion below. The Liberty fanout limit of 8 also binds the clock nets, so no leaf cluster may
# be larger. The tools' options bound the skew.

clock_tree_synthesis -sink_clustering_size 8 {*}$cts_options

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival at the registers, which the constraints
# measure once they know the tree is built.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REG_CLK DELAY
# The builder balances each clock on its own, and the reg_clk tree in the box is about 2 ns shorter
# than the clk tree across the die. Buffers of the kind the trees use are strung between the reg_clk
# pin and its tree until the two mean arrivals meet, so that both corners scale alike.

proc delay_clock_root {port master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set index 0
    while {[$block findInst ${port}_delay_$index] ne "NULL"} {
        incr index
    }
    set name ${port}_delay_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    set pin [lindex [$bterm getBPins] 0]
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - 2 * [$master getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set clk_arrival [mean_clock_arrival clk slow]
set stage_delay 0.0
set delays 0
while {1} {
    set reg_clk_arrival [mean_clock_arrival reg_clk slow]
    if {$reg_clk_arrival + $stage_delay / 2 >= $clk_arrival || $delays >= 40} {
        break
    }
    set before $reg_clk_arrival
    delay_clock_root reg_clk [[ord::get_db] findMaster sg13g2_buf_4]
    estimate_parasitics -placement
    set stage_delay [expr {[mean_clock_arrival reg_clk slow] - $before}]
    incr delays
}
puts [format "cts: %d buffers ahead of the reg_clk tree, mean arrival clk %.3f ns, reg_clk %.3f ns" \
    $delays $clk_arrival [mean_clock_arrival reg_clk slow]]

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
repair_timing -hold -hold_margin 0.03 -setup_margin 0.3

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
