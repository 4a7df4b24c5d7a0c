source flow/domains.tcl

set reports $::env(FLOW_REPORTS)
set extraction $::env(FLOW_EXTRACTION)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file delete $reports.summary.txt $reports.changes.txt

proc note {text} {
    puts "polarity: $text"
    set handle [open $::reports.summary.txt a]
    puts $handle $text
    close $handle
}

proc summary {label} {
    note [format "%-28s setup %7.3f ns  hold %7.3f ns  slew %3d  cap %3d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc net_pins {net} {
    set names [lmap iterm [$net getITerms] {$iterm getName}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $names]
}

# The routed change is timed on sign-off's extraction of it, every corner that the routed repair of
# release 2.0 mends. Routing around the new cells lengthened some of the prefix's nets: on the first
# routed change, pix_tdata[123] lost 0.43 ns at slow_kit against the estimate, where a prefix net's
# load grew from 0.051 to 0.069 pF.

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C slow_kit slow_1p08V_125C fast_kit fast_1p32V_m40C} {
    if {$corner in $corners} {
        read_spef -corner $corner $extraction/$file.spef
    }
}
summary "routed change, sign-off extraction"
report_checks -path_delay max -group_path_count 10 -slack_max 0.05 -digits 3 > $reports.before.setup.txt
report_checks -path_delay min -group_path_count 10 -slack_max 0.02 -digits 3 > $reports.before.hold.txt

# REPAIR
# Every cell is locked in place, and repair may only buffer nets, so no cell is moved or resized. The
# hold margin is that of the change's own repair.

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

repair_timing -setup -setup_margin 0.05 -sequence buffer
repair_timing -hold -hold_margin 0.0 -setup_margin 0.05 {*}$hold_repair_options
summary "repaired, changed nets estimated"
report_checks -path_delay max -group_path_count 10 -slack_max 0.05 -digits 3 > $reports.setup.txt
report_checks -path_delay min -group_path_count 10 -slack_max 0.02 -digits 3 > $reports.hold.txt

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Only the repair's cells are legalized, all others locked meanwhile, and the rows are filled again.
# Sign-off's frozen check leaves fillers out.

join_domains
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
gather_strays
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES

set added {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
        continue
    }
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]
        || ([$net getWire] eq "NULL" && [llength [net_pins $net]] > 1)} {
        lappend rerouted $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set handle [open $reports.changes.txt w]
foreach inst $added {
    puts $handle "added [plain_name $inst] [[$inst getMaster] getName]"
}
foreach net $rerouted {
    puts $handle "rerouted [string map {\\ {}} [$net getName]]"
}
close $handle
note "cells added [llength $added], resized $resized, moved $moved, nets rerouted [llength $rerouted]"
if {$moved || $resized} {
    error "polarity: cells were moved or resized"
}

# ROUTING

global_route -end_incremental
connect_supplies
detailed_route -output_drc $reports.drc.rpt -verbose 1
check_antennas -report_file $reports.antenna.rpt

# FILL AND SUPPLIES

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
join_by_rows
connect_supplies
check_placement -verbose
