set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

proc fail {message} {
    puts "domains: FAIL $message"
    incr ::failures
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Up to five examples of each fault are printed, and the count of all of them.
proc report {label faults total} {
    if {$total == 0} {
        fail "$label, nothing to check"
        return
    }
    if {[llength $faults] == 0} {
        puts "domains: $label, $total checked, PASS"
        return
    }
    foreach fault [lrange $faults 0 4] {
        puts "domains:   $fault"
    }
    fail "$label, [llength $faults] of $total"
}

foreach name {CHECK_DEF CHECK_NETLIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "domains: FAIL $name must name a readable file"
        puts "check_domains: FAIL"
        exit 1
    }
}

# LAYOUT

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set aon_region [$block findRegion PD_AON]
if {$aon_region eq "NULL" || [llength [$aon_region getBoundaries]] == 0} {
    fail "the layout has no always-on region PD_AON"
    puts "check_domains: FAIL"
    exit 1
}
set aon_boxes {}
foreach box [$aon_region getBoundaries] {
    lappend aon_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name {VDD_AON VDD_SW VSS} {
    if {[$block findNet $name] eq "NULL"} {
        fail "the layout has no supply net $name"
    }
}

# SYNTHESIZED INSTANCES
# The netlist tells the cells of the design from those that the flow added. Its escaped names lose
# the backslash here, as the layout's do above.

set synthesized [dict create]
set master_known [dict create]
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(} $line -> master name]} {
        continue
    }
    if {![dict exists $master_known $master]} {
        dict set master_known $master [expr {[[ord::get_db] findMaster $master] ne "NULL"}]
    }
    if {[dict get $master_known $master]} {
        dict set synthesized $name $master
    }
}
close $netlist
if {[dict size $synthesized] == 0} {
    fail "no cell instances found in $::env(CHECK_NETLIST)"
    puts "check_domains: FAIL"
    exit 1
}

# DOMAIN OF EACH CELL
# Cells of u_core are switched and cells of u_aon always-on. Every other cell, whether the flow added
# it or synthesis flattened it into the top, is always-on if it drives an always-on pin or an output
# port, directly or through other such cells, and switched otherwise. A cell with no signal output
# belongs to the area it stands in, and so does every spare cell (spare_*), whatever it drives: an
# unused spare's open output tells nothing of its domain.

# Repair may size a clamp up, so any AND cell under a clamp instance counts.
proc is_clamp {inst} {
    return [expr {[string match sg13g2_and2_* [[$inst getMaster] getName]] && [regexp {^u_aon[./].*clamp} [plain_name $inst]]}]
}

proc inside_aon {inst} {
    set box [$inst getBBox]
    foreach aon $::aon_boxes {
        lassign $aon x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

set domain [dict create]
set undecided {}
set spares {}
set cells 0
set physical 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    incr cells
    if {[dict exists $synthesized $name] && [regexp {^u_core[./]} $name]} {
        dict set domain $inst switched
    } elseif {[dict exists $synthesized $name] && [regexp {^u_aon[./]} $name]} {
        dict set domain $inst aon
    } elseif {[regexp {^scan_out_gate_\d+$} $name]} {
        # The gate that scan adds ahead of a switched chain's clamp is switched, like the chain.
        dict set domain $inst switched
    } elseif {[string match spare_* $name]} {
        dict set domain $inst [expr {[inside_aon $inst] ? "aon" : "switched"}]
        lappend spares $inst
    } else {
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set drives 1
            }
        }
        if {$drives} {
            lappend undecided $inst
        } else {
            dict set domain $inst [expr {[inside_aon $inst] ? "aon" : "switched"}]
            incr physical
        }
    }
}

# A clamp's data input is the one that leads back, through buffers and inverters, to a switched
# cell. Repair may swap the two inputs of the AND gate, so the pin name tells nothing.
proc switched_source {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[dict exists $::domain $inst]} {
            return [expr {[dict get $::domain $inst] eq "switched"}]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# ISOLATION ENABLE
# iso_n is the net that every clamp of the netlist reaches on one input, back through buffers and
# inverters, with the same count of inversions. Repair buffers the enable with pairs of inverters, so
# each clamp hangs on a branch of its own and the inversions must be counted. The trace stops at cells
# of u_core and u_aon and at spares, as the flow's domain upkeep does.

proc signal_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] || [regexp {^(u_core|u_aon)[./]|^spare_} [plain_name $inst]]} {
            break
        }
        set inverted [expr {$inverted ^ [string match sg13g2_inv* $master]}]
        set net [[$inst getFirstInput] getNet]
    }
    return [list $net $inverted]
}

set netlist_clamps 0
set reached [dict create]
foreach inst [$block getInsts] {
    if {![is_clamp $inst]} {
        continue
    }
    incr netlist_clamps
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources [signal_source [$iterm getNet]]
        }
    }
    foreach source [lsort -unique $sources] {
        dict incr reached $source
    }
}
set iso_source {}
dict for {source count} $reached {
    if {$count == $netlist_clamps && [lindex $source 0] ne "NULL"} {
        set iso_source $source
    }
}
if {$iso_source eq ""} {
    fail "the $netlist_clamps clamps of the netlist share no enable net"
} else {
    lassign $iso_source net inverted
    puts "domains: the $netlist_clamps clamps of the netlist take their enable from [$net getName][expr {$inverted ? ", inverted" : ""}]"
}

# SPARE CLAMPS
# A spare AND2 on always-on rows with an input from iso_n is a clamp, whose other input may then be
# switched. Without that input it is a plain always-on gate.

set spare_clamps [dict create]
set spare_aon 0
foreach inst $spares {
    if {[dict get $domain $inst] ne "aon"} {
        continue
    }
    incr spare_aon
    if {$iso_source eq "" || ![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [signal_source [$iterm getNet]] eq $iso_source} {
            dict set spare_clamps $inst [[$iterm getMTerm] getName]
        }
    }
}
puts "domains: [llength $spares] spare cells of the domain of the rows they stand in,\
    $spare_aon always-on and [expr {[llength $spares] - $spare_aon}] switched"
puts "domains: [dict size $spare_clamps] spare AND2 cells on always-on rows clamp with iso_n"

# An antenna diode in an always-on row may sit on a switched net. It drives nothing, so it makes no
# driver always-on.
set clamp_data [dict create]
set pending {}
foreach inst [$block getInsts] {
    if {![dict exists $domain $inst] || [dict get $domain $inst] ne "aon"} {
        continue
    }
    set drives 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set drives 1
        }
    }
    if {!$drives} {
        continue
    }
    set data_pins {}
    if {[is_clamp $inst] || [dict exists $spare_clamps $inst]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $spare_clamps $inst] && [dict get $spare_clamps $inst] eq $pin} {
                continue
            }
            if {[$iterm isInputSignal] && [switched_source [$iterm getNet]]} {
                lappend data_pins $pin
            }
        }
        if {[llength $data_pins] == 1} {
            dict set clamp_data $inst [lindex $data_pins 0]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            if {!([dict exists $clamp_data $inst] && [[$iterm getMTerm] getName] eq [dict get $clamp_data $inst])} {
                lappend pending [$iterm getNet]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}

set visited [dict create]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $domain $inst]} {
            continue
        }
        dict set domain $inst aon
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}

set added_aon 0
foreach inst $undecided {
    if {[dict exists $domain $inst]} {
        incr added_aon
    } else {
        dict set domain $inst switched
    }
}
set aon_count 0
foreach inst [dict keys $domain] {
    if {[dict get $domain $inst] eq "aon"} {
        incr aon_count
    }
}
puts "domains: $cells instances, $aon_count always-on and [expr {$cells - $aon_count}] switched"
puts "domains: [llength $undecided] other cells outside u_core and u_aon, $added_aon of them always-on by their loads"
puts "domains: $physical cells without outputs, of the domain of the area they stand in"

# CLAMPS

set clamps {}
dict for {name master} $synthesized {
    if {$master eq "sg13g2_and2_1" && [regexp {^u_aon[./].*clamp} $name]} {
        lappend clamps $name
    }
}
set placed_names [dict create]
foreach inst [$block getInsts] {
    dict set placed_names [plain_name $inst] 1
}
# A metal-only change makes a new clamp of the netlist from a spare clamp whose other input carries a
# signal, not a tie. Each netlist clamp that the layout lacks needs one such spare clamp of its own.
set spare_clamps_used {}
dict for {inst iso_pin} $spare_clamps {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $iso_pin || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lappend spare_clamps_used [plain_name $inst]
        }
    }
}
set missing {}
foreach name $clamps {
    if {[dict exists $placed_names $name]} {
        continue
    }
    if {[llength $spare_clamps_used] > 0} {
        puts "domains: clamp $name of the netlist stands as [lindex $spare_clamps_used 0]"
        set spare_clamps_used [lrange $spare_clamps_used 1 end]
    } else {
        lappend missing "clamp $name of the netlist is not in the layout"
    }
}
if {[llength $clamps] == 0} {
    fail "the netlist has no clamps (sg13g2_and2_1 under u_aon.*clamp*)"
}
report "clamps of the netlist in the layout" $missing [llength $clamps]

# SUPPLY PINS

set faults {}
set pins 0
foreach inst [$block getInsts] {
    set power [expr {[dict get $domain $inst] eq "aon" ? "VDD_AON" : "VDD_SW"}]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER   { set expected $power }
            GROUND  { set expected VSS }
            default { continue }
        }
        incr pins
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$actual ne $expected} {
            lappend faults "[plain_name $inst]/[[$iterm getMTerm] getName] is on $actual, not $expected"
        }
    }
}
report "supply pins on their domain's net" $faults $pins

# RAILS
# The Metal1 rail that a cell's supply pin lands on must be of the same net. Rails are looked up by
# their lower edge, and rows never put two rails within one pin's height.

set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set rails [dict create]
foreach name {VDD_AON VDD_SW VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $metal1 && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                dict lappend rails [$sbox yMin] [list [$sbox yMax] [$sbox xMin] [$sbox xMax] $name]
            }
        }
    }
}
set rail_edges [lsort -integer [dict keys $rails]]
if {[llength $rail_edges] == 0} {
    fail "the layout has no Metal1 rails"
}

proc rail_nets {box} {
    set index [lsearch -integer -sorted -bisect $::rail_edges [expr {[$box yMax] - 1}]]
    set nets {}
    for {set i $index} {$i >= 0 && $i >= $index - 1} {incr i -1} {
        foreach rail [dict get $::rails [lindex $::rail_edges $i]] {
            lassign $rail y1 x0 x1 net
            if {$y1 > [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax] && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

set faults {}
set pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set power [expr {[dict get $domain $inst] eq "aon" ? "VDD_AON" : "VDD_SW"}]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER   { set expected $power }
            GROUND  { set expected VSS }
            default { continue }
        }
        incr pins
        set nets [rail_nets [$iterm getBBox]]
        if {$nets ne [list $expected]} {
            set found [expr {[llength $nets] ? [join $nets " and "] : "no rail"}]
            lappend faults "[plain_name $inst]/[[$iterm getMTerm] getName] stands on $found, not $expected"
        }
    }
}
report "supply pins on a rail of their net" $faults $pins

# PLACEMENT
# Always-on cells lie wholly inside one box of PD_AON. Switched cells and macros lie in the core
# and touch none of them.

set faults {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[dict get $domain $inst] eq "aon"} {
        if {![inside_aon $inst]} {
            lappend faults [format "always-on %s at (%.2f, %.2f) is outside PD_AON" $name \
                [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        }
        continue
    }
    set overlap 0
    foreach aon $aon_boxes {
        lassign $aon x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set overlap 1
        }
    }
    set outside [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
    if {$overlap || $outside} {
        lappend faults [format "switched %s at (%.2f, %.2f) is %s" $name [expr {[$box xMin] / 1000.0}] \
            [expr {[$box yMin] / 1000.0}] [expr {$overlap ? "inside PD_AON" : "outside the core"}]]
    }
}
report "cells inside their domain's area" $faults $cells

# CLAMP ROWS

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set faults {}
set placed_clamps 0
foreach inst [$block getInsts] {
    if {!([is_clamp $inst] || [dict exists $spare_clamps $inst]) || ![$inst isPlaced]} {
        continue
    }
    incr placed_clamps
    set box [$inst getBBox]
    set row_box {}
    if {[dict exists $rows [$box yMin]]} {
        foreach row [dict get $rows [$box yMin]] {
            lassign $row x0 x1 y1
            if {$x0 <= [$box xMin] && $x1 >= [$box xMax]} {
                set row_box [list $x0 [$box yMin] $x1 $y1]
            }
        }
    }
    if {$row_box eq ""} {
        lappend faults "clamp [plain_name $inst] stands on no row"
        continue
    }
    set on_aon 0
    foreach aon $aon_boxes {
        lassign $aon ax0 ay0 ax1 ay1
        lassign $row_box x0 y0 x1 y1
        if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} {
            set on_aon 1
        }
    }
    if {!$on_aon} {
        lappend faults "clamp [plain_name $inst] stands on a row that leaves PD_AON"
    }
}
report "clamps on always-on rows" $faults $placed_clamps

# CROSSINGS
# An always-on input may be driven by a switched cell only at a clamp's data input. Output ports
# count as always-on loads, since they must hold while the switched rail is off. Antenna diodes have
# no logic behind their pin and are counted apart.

set faults {}
set inputs 0
set diodes 0
foreach inst [$block getInsts] {
    if {[dict get $domain $inst] ne "aon"} {
        continue
    }
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [dict get $domain [[$net getFirstOutput] getInst]] eq "switched"} {
            incr diodes
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr inputs
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [dict get $domain [$driver getInst]] ne "switched"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $clamp_data $inst] && [dict get $clamp_data $inst] eq $pin} {
            continue
        }
        lappend faults "[plain_name $inst]/$pin is driven by switched [plain_name [$driver getInst]]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    incr inputs
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict get $domain [$driver getInst]] eq "switched"} {
        lappend faults "port [$bterm getName] is driven by switched [plain_name [$driver getInst]]"
    }
}
puts "domains: $diodes antenna diodes in always-on rows on switched nets"
report "always-on inputs and output ports free of switched drivers" $faults $inputs

if {$failures} {
    puts "check_domains: FAIL, $failures checks failed"
    exit 1
}
puts "check_domains: PASS"
