source flow/domains.tcl
source flow/clocks.tcl

set reports $::env(FLOW_REPORTS)
set extraction $::env(FLOW_EXTRACTION)

# The shift session repairs only the hold of the shift paths, which the functional constraints hold
# off. It runs first, on the routed layout that the extraction was made of.
set shift_pass [expr {[info exists ::env(FLOW_ECO_MODE)] && $::env(FLOW_ECO_MODE) eq "shift"}]

# SUMMARY

proc timing_summary {label} {
    set line [format "%-34s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns  hold ends %4d  slew %3d  cap %3d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts "eco: $line"
    set handle [open $::reports.summary.txt a]
    puts $handle $line
    close $handle
}

proc report_timing_files {suffix} {
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $::reports.$suffix.setup.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $::reports.$suffix.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::reports.$suffix.electrical.txt
    if {"slow_kit" in $::corners} {
        report_checks -path_delay max -corner slow_kit -group_path_count 10 -digits 3 > $::reports.$suffix.setup_kit.txt
    }
    if {"fast_kit" in $::corners} {
        report_checks -path_delay min -corner fast_kit -group_path_count 10 -digits 3 > $::reports.$suffix.hold_kit.txt
    }
}

# CHANGE TRACKING
# Each cell's master and place, and each signal net's pins, are taken before the repair. A net whose
# pins differ afterwards, or that touches a new, resized or moved cell, loses its wires.

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc signal_nets {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {$iterm getName}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $inst
        }
    }
    return $changed
}

proc changed_nets {before cells} {
    set block [ord::get_db_block]
    set names {}
    dict for {name pins} [signal_nets] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            dict set names $name 1
        }
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set names [$net getName] 1
            }
        }
    }
    return [lmap name [dict keys $names] {$block findNet $name}]
}

# CONSTANT MACRO INPUTS
# The timer gives a net that carries a tie cell's constant no transition, so repair never sees its
# slew. Sign-off times it, and the shared tie nets that run hundreds of microns to the SRAMs' mask,
# delay and test pins break the macros' slew limit there. Each SRAM on such a net gets a tie cell of its own
# beside its pins, and the other loads keep the old net.

proc constant_value {net} {
    set invert 0
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tiehi* $master]} {
            return [expr {1 ^ $invert}]
        } elseif {[string match sg13g2_tielo* $master]} {
            return [expr {0 ^ $invert}]
        } elseif {[string match sg13g2_inv_* $master]} {
            set invert [expr {!$invert}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$inst getFirstInput] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc tie_macro_inputs {microns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set length [expr {$microns * [$block getDbUnitsPerMicron]}]
    set ties [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
    set added 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [[$net getWire] getLength] < $length} {
            continue
        }
        set macros {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                dict lappend macros [[$iterm getInst] getName] $iterm
            }
        }
        if {![dict size $macros]} {
            continue
        }
        set value [constant_value $net]
        if {$value eq ""} {
            continue
        }
        dict for {macro iterms} $macros {
            set master [dict get $ties $value]
            set tie [odb::dbInst_create $block $master eco_tie_$added]
            set tied [odb::dbNet_create $block eco_tie_net_$added]
            $tied setSigType SIGNAL
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tied
                }
            }
            set xs {}
            set ys {}
            foreach iterm $iterms {
                set box [$iterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [$box yMin]
                $iterm disconnect
                $iterm connect $tied
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
            set y [expr {[tcl::mathfunc::min {*}$ys] - [$master getHeight]}]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            puts "eco: $macro takes [llength $iterms] pins of [$net getName] ([expr {[[$net getWire] getLength] / [$block getDbUnitsPerMicron]}] um, constant $value) from eco_tie_$added"
            incr added
        }
        drop_unloaded $net
    }
    return $added
}

# A tie chain left without loads goes, from its last net back to the tie cell.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst getFirstInput]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        puts "eco: [$inst getName] drives nothing now and goes, with [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# PARASITICS
# Sign-off's extraction of this layout, one file per corner, is read over the global route
# estimates. Nets that the repair changes lose the extracted values and are estimated again on their
# global routes.

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $extraction/slow_1p08V_125C.spef
read_spef -corner fast $extraction/fast_1p32V_m40C.spef
if {"slow_kit" in $corners} {
    read_spef -corner slow_kit $extraction/slow_1p08V_125C.spef
}
if {"fast_kit" in $corners} {
    read_spef -corner fast_kit $extraction/fast_1p32V_m40C.spef
}

file delete $reports.summary.txt
timing_summary "before, sign-off extraction"
report_timing_files before

set cells_before [cell_states]
set nets_before [signal_nets]

# SRAM CLOCKS
# The repairs since the tree stage can move an SRAM's read registers to another leaf.

if {!$shift_pass} {
    puts "eco: [rehang_sram_clocks] SRAM clock copies moved"
}

# CLOCKS WHERE REG_CLK AND CLK MEET
# The trees were balanced on estimates. Extracted, the clk tree across the die comes out slower than
# the reg_clk tree in the box, and the switched tree slower than the always-on one, so both delay
# chains are set again on sign-off's extraction.

if {!$shift_pass} {
    set aon_gap [balance_aon_clock [[ord::get_db] findMaster sg13g2_buf_4]]
    puts [format "eco: switched clk arrives %.3f ns after always-on clk" $aon_gap]
    set gap [balance_crossing_clocks [[ord::get_db] findMaster sg13g2_buf_4]]
    puts [format "eco: clk arrives %.3f ns after reg_clk where they meet" $gap]
}

# SRAM HOLD MARGIN
# As in the tree stage, the SRAMs' clock pins carry 0.15 ns of hold uncertainty through every repair
# of this session.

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

# INTAKE HOLD MARGIN
# The intake's clock branch arrives late at the fast corner, and the route of this stage's hold cells
# moves its leaf wires. On L48 and L49 the intake's stage-1 registers read 0.035 and 0.058 ns worse
# after the route than estimated here, and missed hold with the kit's cell views. Their clock pins
# carry the SRAMs' hold uncertainty too.

set intake_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_core.u_intake.stage1_*$_DFF*} [$inst getName]]} {
        lappend intake_clock_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK
    }
}
set_clock_uncertainty -hold 0.15 [get_pins $intake_clock_pins]
puts "eco: [llength $intake_clock_pins] intake registers timed for hold with 0.1 ns of margin"

# INPUT HOLD MARGIN
# The port budgets count from the register clock pin that lies nearest the mean arrival. This session
# loads the slow and fast corners together and so picks one pin for both; sign-off loads one corner a
# run and picks that corner's own. On L29's flow rebuilt from a clean checkout, sign-off read the
# hold of the object stream's inputs 0.06 ns worse at the fast corner than this session did
# (-0.076 ns against +0.011 ns). The data inputs' early budgets are taken 0.1 ns earlier here, so that
# their hold repair covers either reference pin. Clock, reset and test control inputs keep theirs,
# but for rst_n in the shift session: in shift mode its paths into the first stages of both reset
# synchronizers are timed for hold like a data input's, and release 2.0 missed them by up to 0.031 ns
# with the kit's cell views in the read-back of its hand-off netlist. That session loads the kit's
# views too, so that its hold repair covers both revisions.

set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk reg_rst_n scan_en test_mode} || ($name eq "rst_n" && !$shift_pass)} {
        continue
    }
    set reference [expr {[string match reg_* $name] || $name in {pwr_rail_good scan_in[17]}
        ? $::reg_clk_outside : $::clk_outside}]
    set_input_delay {*}$reference -min -0.1 $port
    lappend data_inputs $port
}
puts "eco: [llength $data_inputs] data inputs timed for hold with 0.1 ns of margin"

# The outputs get the same margin. On a trial of this flow, scan_out[16], driven straight from the
# clk reset synchronizer on the early always-on tree, held by +0.002 ns here and read -0.008 ns with
# the kit's cell views and a reference pin of its own.
set data_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set reference [expr {[string match reg_* $name] || $name in {pwr_rail_on scan_out[17]}
        ? $::reg_clk_outside : $::clk_outside}]
    set_output_delay {*}$reference -min -0.1 $port
    lappend data_outputs $port
}
puts "eco: [llength $data_outputs] outputs timed for hold with 0.1 ns of margin"

# INPUT SETUP MARGIN AT SLOW_KIT
# With four corners loaded, this session places the clk mean arrival at slow_kit about 0.2 ns earlier
# than a session with slow_kit alone, as sign-off and the own check with the kit's views time it. On a
# trial that hid an object input's setup there (-0.092 ns alone, +0.116 ns here), so the clk input
# budgets are taken 0.25 ns tighter in this session. The budgets come from the constraints file. The
# shift session keeps the shift constraints' own budgets.

if {"slow_kit" in $corners && !$shift_pass} {
    set channel [open constraints/epidote_rip.sdc]
    set tightened 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_input_delay \{\*\}\$clk_outside -max (\S+) (.+)$} $line -> budget ports]} {
            set_input_delay {*}$::clk_outside -max [expr {$budget + 0.25}] [uplevel #0 [list subst $ports]]
            incr tightened
        }
    }
    close $channel
    if {!$tightened} {
        error "eco: no clk input budget found in constraints/epidote_rip.sdc"
    }
    puts "eco: the clk input budgets of $tightened port groups taken 0.25 ns tighter for slow_kit"
}

# ELECTRICAL REPAIR
# Repair leaves a few SRAM address pins over their slew limit, each driven by a weak gate from a
# few microns away, because it rates them against a lower aim that it cannot reach. Each such pin
# gets a buffer of its own beside the macro edge that holds the pins.

proc buffer_macro_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report $::reports.macro_slew.txt
    report_check_types -max_slew -violators -digits 3 > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set added 0
    foreach line $lines {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        set load {}
        foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
            if {[get_full_name $pin] eq "$inst_name/$pin_name"} {
                set load $pin
            }
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {[$inst getOrient] eq "MX"} {
            set y [expr {[$box yMax] / double($dbu) + 6.0}]
        } else {
            set y [expr {[$box yMin] / double($dbu) - 6.0}]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $load] -location [list $x $y] \
            -buffer_name macro_pin_buffer -net_name macro_pin_net
        incr added
    }
    return $added
}

if {!$shift_pass} {
    puts "eco: [tie_macro_inputs 150] tie cells added at SRAM inputs"
    repair_design -cap_margin 5 -slew_margin 5
    puts "eco: [buffer_macro_pins] buffers added at SRAM inputs over their slew limit"
}

# TIMING REPAIR
# Setup keeps a margin for the detailed routes of the nets it changes. Hold keeps that setup slack,
# and its margin covers the routes of the delay cells it adds and the clock wires that the router
# moves around them. Only ends under the hold margin are repaired.

if {!$shift_pass} {
    repair_timing -setup -setup_margin 0.1
    if {[advance_sram_clocks 0.05]} {
        repair_timing -setup -setup_margin 0.1
    }
}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 {*}$hold_repair_options

timing_summary "repaired, changed nets estimated"
report_timing_files repaired

# LEGALIZATION
# Only new, resized and moved cells are legalized. All others are locked meanwhile, so that their
# wires stay valid.

join_domains
set changed [changed_cells $cells_before]
set changed_names {}
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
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

# ROUTING
# Changed nets lose their wires and are routed again. The rest keep theirs.

set changed [changed_cells $cells_before]
set nets [changed_nets $nets_before $changed]
set unwired 0
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: [llength $changed] cells and [llength $nets] nets changed, $unwired of these nets still had wires"

global_route -end_incremental
# New cells take their domain's supply before routing, since the router reads their supply pins. In
# L29 it left four shorts between VDD_SW and VDD_AON at new hold buffers beside the strip, whose
# supply pins were joined only after routing.
connect_supplies
detailed_route -output_drc $reports.drc.rpt -verbose 1
check_antennas -report_file $reports.antenna.rpt

# FILL AND SUPPLIES

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
join_by_rows
connect_supplies
check_placement -verbose
