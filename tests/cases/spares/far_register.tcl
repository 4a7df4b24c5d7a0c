# A reg_clk register goes to the west end of the always-on channel, far from the only reg_clk
# cluster in the north-east box, and stays in its domain's rows.
set register ""
set pending [list [[$block findBTerm reg_clk] getNet]]
while {$register eq "" && [llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend pending [[$inst getFirstOutput] getNet]
        } elseif {[regexp {^sg13g2_s?df} $master] && ![string match spare_* [$inst getName]]} {
            set register $inst
            break
        }
    }
}
if {$register eq ""} {
    stop "no register on reg_clk"
}
set channel ""
foreach box [[$block findRegion PD_AON] getBoundaries] {
    if {$channel eq "" || [$box dx] > [$channel dx]} {
        set channel $box
    }
}
$register setLocation [expr {[$channel xMin] + 10 * $dbu}] [expr {[$channel yMin] + ([$channel dy] / 2)}]
puts "spare_case: [$register getName] moved to the west end of the channel"
