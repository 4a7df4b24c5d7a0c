source flow/domains.tcl
source flow/reset_tree.tcl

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
# Each SRAM port is clocked by a copy of the leaf buffer that clocks most of the registers taking
# its read data, or, for a port that is only written, most of the registers that drive its address.
# The copy hangs one level above the leaf, so the SRAM is clocked about one buffer earlier than those
# registers. The read gains that time, and the SRAM's inputs have several nanoseconds to spare. Where
# that net already drives eight pins, the Liberty fanout limit, the copy shares the leaf's input, or
# else hangs a level higher.

proc register_clock_nets {net direction depth} {
    set found {}
    if {$net eq "NULL" || $depth > 4} {
        return $found
    }
    set iterms [expr {$direction eq "forward" ? [$net getITerms] : [list [$net getFirstOutput]]}]
    foreach iterm $iterms {
        if {$iterm eq "NULL" || ($direction eq "forward" && ![$iterm isInputSignal])} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [string match *gcp* [[$inst getMaster] getName]]} {
            continue
        }
        if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getFirstOutput] ne "NULL"} {
            lappend found [$clock getNet]
            continue
        }
        foreach next [$inst getITerms] {
            if {$direction eq "forward" && [$next isOutputSignal]} {
                lappend found {*}[register_clock_nets [$next getNet] forward [expr {$depth + 1}]]
            } elseif {$direction eq "backward" && [$next isInputSignal]} {
                lappend found {*}[register_clock_nets [$next getNet] backward [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set block [ord::get_db_block]
foreach entry $macro_clocks {
    lassign $entry clock_pin original_net
    set macro [$clock_pin getInst]
    set port [lindex [split [[$clock_pin getMTerm] getName] _] 0]
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]]} {
            lappend nets {*}[register_clock_nets [$iterm getNet] forward 0]
        }
    }
    if {![llength $nets]} {
        foreach iterm [$macro getITerms] {
            if {[string match ${port}_ADDR* [[$iterm getMTerm] getName]]} {
                lappend nets {*}[register_clock_nets [$iterm getNet] backward 0]
            }
        }
    }
    if {![llength $nets]} {
        error "cts: no register found for [$macro getName]/[[$clock_pin getMTerm] getName]"
    }
    set counts [dict create]
    foreach net $nets {
        dict incr counts $net
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set leaf_input [[$leaf_buffer getFirstInput] getNet]
    set above {}
    set net $leaf_input
    for {set level 0} {$level < 3} {incr level} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver getFirstInput] getNet]
        lappend above $net
    }
    set candidates [list {*}[lrange $above 0 0] $leaf_input {*}[lrange $above 1 end]]
    set leaf_input {}
    foreach candidate $candidates {
        if {[$candidate getITermCount] - 1 < 8} {
            set leaf_input $candidate
            break
        }
    }
    if {$leaf_input eq ""} {
        error "cts: every net above the leaf [$leaf_buffer getName] already drives eight pins"
    }
    set name "[$macro getName]_${port}_clock"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer getFirstInput] connect $leaf_input
    [$buffer getFirstOutput] connect $net
    $clock_pin connect $net
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$macro getName]/[[$clock_pin getMTerm] getName] beside leaf [$leaf_buffer getName] ([llength $nets] registers), [$leaf_input getITermCount] pins on its input net"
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
