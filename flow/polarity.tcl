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

# LOOKUP
# Names are kept as the database holds them, escapes and all, and looked up without the escapes.

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set instances {}
set registers {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    dict set instances $name $inst
    if {[regexp {^(.+)(\$_[A-Z0-9_]+)$} $name -> base suffix]} {
        dict set registers $base $inst
    }
}

proc inst {name} {
    if {![dict exists $::instances $name]} {
        error "polarity: no cell $name"
    }
    return [dict get $::instances $name]
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "polarity: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "polarity: [plain_name $inst]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc is_flop {inst} {
    return [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]
}

proc combinational {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![is_flop $inst] && ![string match *gcp* [$master getName]]
        && [output_term $inst] ne "NULL"}]
}

# NEW CELLS
# Every cell made here stands first where it should, near the cells it serves, over whatever is
# there. It takes a free site once repair is done.

set created {}
set made 0

proc new_cell {master_name name x y {aon 0}} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "polarity: no cell type $master_name"
    }
    set inst [odb::dbInst_create $::block $master [escaped $name]]
    if {$inst eq "NULL"} {
        error "polarity: cannot make $name"
    }
    if {$aon} {
        [$::block findGroup PD_AON] addInst $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::created $inst
    dict set ::instances [plain_name $inst] $inst
    incr ::made
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block [escaped $name]]
    if {$net eq "NULL"} {
        error "polarity: cannot make net $name"
    }
    $net setSigType SIGNAL
    return $net
}

# Nets and cells that the flow holds, such as the reset tree, are released for the connection alone.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "polarity: [[$inst getMaster] getName] has no pin $pin"
    }
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A gate of MASTER on new nets: {pin net ...} inputs, output net made here.
proc gate {master_name name pins x y {aon 0}} {
    set inst [new_cell $master_name eco_polarity_$name $x $y $aon]
    foreach {pin net} $pins {
        connect $inst $pin $net
    }
    set output [new_net eco_polarity_${name}_net]
    [output_term $inst] connect $output
    return $output
}

# CONES
# A new register is made as the twin of an existing one whose next state has the same function once
# some of its inputs are swapped for others. Every cell of the twin's cone that reads a swapped net,
# directly or through other cells, is copied beside the original and reads the swapped nets. Cells that
# read none of them, such as the enables, are shared. Copies are remembered, so that registers that
# share a cone share its copy.

set twins {}
set copies {}
set depending {}

proc depends {net depth} {
    set name [$net getName]
    if {[dict exists $::twins $name]} {
        return 1
    }
    if {[dict exists $::depending $name]} {
        return [dict get $::depending $name]
    }
    set result 0
    set cell [driver $net]
    if {$depth <= 40 && $cell ne "NULL" && [combinational $cell]} {
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends [$iterm getNet] [expr {$depth + 1}]]} {
                set result 1
                break
            }
        }
    }
    dict set ::depending $name $result
    return $result
}

proc twin_net {net} {
    set name [$net getName]
    if {[dict exists $::twins $name]} {
        return [dict get $::twins $name]
    }
    if {![depends $net 0]} {
        return $net
    }
    set cell [driver $net]
    set key [$cell getName]
    if {![dict exists $::copies $key]} {
        lassign [location $cell] x y
        set copy [new_cell [[$cell getMaster] getName] eco_polarity_copy_$::made $x $y [is_aon $cell]]
        dict set ::copies $key $copy
        set output [new_net eco_polarity_copy_net_$::made]
        [output_term $copy] connect $output
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                connect $copy [[$iterm getMTerm] getName] [twin_net [$iterm getNet]]
            }
        }
    }
    return [[output_term [dict get $::copies $key]] getNet]
}

# REGISTERS
# A new register is a scan flop of its model's type, with its model's clock leaf, reset and scan
# enable, and enters the scan chain just ahead of its model. Where the model's leaf already has eight
# sinks, the register goes beside the sinks of the nearest leaf at the same depth of the same tree
# that has room, and its data wires stretch instead of its clock wire. On a first trial the nearest
# leaf of any depth was 0.39 ns early and the new scan link missed hold. A full reset net hands the
# register to the nearest reset net at its own depth with room.

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc net_with_room {model pin x y} {
    set net [pin_net $model $pin]
    if {[loads $net] < 8} {
        return $net
    }
    set source [driver $net]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return [gate [[$source getMaster] getName] [string tolower $pin]_tie_$::made {} $x $y [is_aon $model]]
    }
    set root $net
    set depth 0
    while {[regexp {^sg13g2_(buf|inv)_} [[[driver $root] getMaster] getName]]} {
        set root [[[driver $root] getFirstInput] getNet]
        incr depth
    }
    set best NULL
    foreach candidate [descendants $root $depth] {
        if {[loads $candidate] >= 8} {
            continue
        }
        lassign [sink_centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "polarity: no net at the depth of [$net getName] in its tree has room for another load"
    }
    note [format "%s: %s net %s, its loads %.0f um away" [plain_name $model] $pin [$best getName] [expr {$best_distance / double($::dbu)}]]
    return $best
}

proc sink_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [location [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The nets DEPTH buffers below NET
proc descendants {net depth} {
    set nets {}
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [output_term $cell] eq "NULL" || [[output_term $cell] getNet] eq "NULL"
            || ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            continue
        }
        set below [[output_term $cell] getNet]
        if {$depth == 1} {
            lappend nets $below
        } else {
            lappend nets {*}[descendants $below [expr {$depth - 1}]]
        }
    }
    return $nets
}

set new_registers {}

proc new_register {name model} {
    lassign [location $model] x y
    set clock [net_with_room $model CLK $x $y]
    if {$clock ne [pin_net $model CLK]} {
        lassign [sink_centre $clock] x y
    }
    regexp {(\$_[A-Z0-9_]+)$} [plain_name $model] -> suffix
    set flop [new_cell [[$model getMaster] getName] $name$suffix $x $y [is_aon $model]]
    set output [new_net $name]
    connect $flop Q $output
    connect $flop CLK $clock
    connect $flop RESET_B [net_with_room $model RESET_B $x $y]
    connect $flop SCE [pin_net $model SCE]
    connect $flop SCD [pin_net $model SCD]
    connect $model SCD $output
    lappend ::new_registers [list $flop $model]
    return $flop
}

proc q_net {flop} {
    return [pin_net $flop Q]
}

# The cell that holds a register's value while its enable is low: an AND-OR gate with the register's
# output in one of its pairs, behind an inverter. The other input of that pair is the hold, the input
# beside DATA in the other pair is the enable.
proc hold_gate {flop data} {
    set cell [driver [pin_net $flop D]]
    if {[[$cell getMaster] getName] ne "sg13g2_inv_1"} {
        error "polarity: [plain_name $flop] is not loaded through an inverter"
    }
    set cell [driver [pin_net $cell A]]
    if {![string match sg13g2_a22oi* [[$cell getMaster] getName]]} {
        error "polarity: [plain_name $flop] has no AND-OR hold gate"
    }
    set q [[q_net $flop] getName]
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        if {[[pin_net $cell $first] getName] eq $q} {
            set hold [pin_net $cell $second]
        }
    }
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        if {[[pin_net $cell $first] getName] eq [$data getName]} {
            set enable [pin_net $cell $second]
        }
    }
    if {![info exists hold] || ![info exists enable]} {
        error "polarity: cannot read the hold gate of [plain_name $flop]"
    }
    return [list $hold $enable]
}

# BEFORE

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set names [lmap iterm [$net getITerms] {$iterm getName}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets_before [$net getName] [lsort $names]
}

global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $extraction/slow_1p08V_125C.spef
read_spef -corner fast $extraction/fast_1p32V_m40C.spef
summary "start, sign-off extraction"

# REGISTER FILE
# NEGATIVE is the twin of ENABLE, written from the next bit of write data.

proc port_chain {name} {
    set net [[$::block findBTerm $name] getNet]
    set chain [list $net]
    while {[llength [$net getITerms]] == 1} {
        set load [[lindex [$net getITerms] 0] getInst]
        if {![string match sg13g2_buf* [[$load getMaster] getName]]} {
            break
        }
        set net [[output_term $load] getNet]
        lappend chain $net
    }
    return $chain
}

set enable [register u_aon.u_regs.ctrl_enable]
set negative [new_register u_aon.u_regs.ctrl_negative $enable]
set twins [dict create [[q_net $enable] getName] [q_net $negative]]
foreach from [port_chain {reg_wdata[1]}] to [port_chain {reg_wdata[2]}] {
    if {$from eq "" || $to eq ""} {
        error "polarity: the write data chains of bits 1 and 2 differ"
    }
    dict set twins [$from getName] $to
}
connect $negative D [twin_net [pin_net $enable D]]

# FRAME FLAG
# Each register of the flag's path is the twin of the frame-last flag's register beside it, or of the
# band count's, at the intake and the dispatcher. The intake's band count comes from an always-on
# register that holds its complement, so NEGATIVE is inverted on the way.

set copies {}
set twins {}
set depending {}

lassign [location [register {u_aon.u_regs.frame_bands_m1[0]}]] x y
dict set twins [[q_net [register {u_aon.u_regs.frame_bands_m1[0]}]] getName] \
    [gate sg13g2_inv_1 negative_complement [list A [q_net $negative]] $x $y 1]

set pairs {
    u_core.u_intake.frame_negative_latched  {u_core.u_intake.frame_bands_m1_latched[0]}
    u_core.u_dispatch.frame_negative        {u_core.u_dispatch.last_band[0]}
    u_core.u_dispatch.msg_negative          {u_core.u_dispatch.msg[197]}
}
set lane u_core.g_lane\[0\].u_lane
foreach entry {0 1 2 3} {
    lappend pairs $lane.u_queue.entries\[$entry\]\[199\] $lane.u_queue.entries\[$entry\]\[197\]
}
lappend pairs $lane.u_queue.head_data\[199\] $lane.u_queue.head_data\[197\]
foreach stage {0 1 2 3} {
    lappend pairs $lane.u_edge.tags\[$stage\]\[15\] $lane.u_edge.tags\[$stage\]\[13\]
}
lappend pairs $lane.build_negative $lane.build_frame_last $lane.exp_negative $lane.exp_frame_last
lappend pairs u_core.u_expander.u_fetch.first_negative {u_core.u_expander.u_fetch.frame_last_q[0]}
foreach line {0 1 2 3} {
    lappend pairs u_core.u_expander.line_negative\[$line\] u_core.u_expander.line_frame_first\[$line\]
}
lappend pairs u_core.u_expander.select_negative u_core.u_expander.select_first
lappend pairs u_core.u_expander.window_negative u_core.u_expander.window_first
lappend pairs u_core.u_expander.beat_negative u_core.u_expander.beat_first
lappend pairs u_core.u_expander.u_prefix.out_negative u_core.u_expander.u_prefix.out_first

set flag {}
foreach {name model_name} $pairs {
    set model [register $model_name]
    set flop [new_register $name $model]
    dict set flag $name $flop
    dict set twins [[q_net $model] getName] [q_net $flop]
}

# The line flags load the line's polarity where the first-line flags load open_frame_first, the one
# input that the four hold gates share apart from the registers' own.
set shared {}
foreach line {0 1 2 3} {
    set cell [driver [pin_net [driver [pin_net [register u_core.u_expander.line_frame_first\[$line\]] D]] A]]
    set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}]
    set shared [expr {$line ? [lmap name $shared {expr {$name in $inputs ? $name : [continue]}}] : $inputs}]
}
set shared [lmap name $shared {expr {[string match *line_frame_first* $name] ? [continue] : $name}}]
if {[llength $shared] != 1} {
    error "polarity: the first-line flags share [llength $shared] inputs: $shared"
}
set open_frame_first [$block findNet [lindex $shared 0]]

# A frame's first line takes lane 0's polarity, every later line that of the line before it, which
# the fetch line, counted modulo 4, selects one entry back. Gates that read nets of the start layout
# stand beside those nets' drivers, so that the start layout's paths gain no long wire.
set fetch u_core.u_expander.u_fetch
set line_flags [lmap line {0 1 2 3} {q_net [dict get $flag u_core.u_expander.line_negative\[$line\]]}]
foreach bit {0 1} {
    set fetch_line($bit) [q_net [register $fetch.fetch_line\[$bit\]]]
    set read_line($bit) [q_net [register u_core.u_expander.read_line\[$bit\]]]
    if {[string map {\\ {}} [$fetch_line($bit) getName]] ne "$fetch.fetch_line\[$bit\]"
        || [string map {\\ {}} [$read_line($bit) getName]] ne "u_core.u_expander.read_line\[$bit\]"} {
        error "polarity: the line counters are not held in their true polarity"
    }
}
lassign [location [register $fetch.fetch_line\[0\]]] x y
set previous_line [gate sg13g2_mux4_1 previous_line [list A0 [lindex $line_flags 3] A1 [lindex $line_flags 0] \
    A2 [lindex $line_flags 1] A3 [lindex $line_flags 2] S0 $fetch_line(0) S1 $fetch_line(1)] $x $y]
lassign [location [driver $open_frame_first]] x y
set open_negative [gate sg13g2_mux2_1 open_negative [list A0 $previous_line \
    A1 [q_net [dict get $flag $fetch.first_negative]] S $open_frame_first] $x $y]
dict set twins [$open_frame_first getName] $open_negative

# The readout's flag takes the flag of the line being read, through the hold gate of the stage beside it.
set select [dict get $flag u_core.u_expander.select_negative]
lassign [location [register {u_core.u_expander.read_line[0]}]] x y
set line_polarity [gate sg13g2_mux4_1 read_line [list A0 [lindex $line_flags 0] A1 [lindex $line_flags 1] \
    A2 [lindex $line_flags 2] A3 [lindex $line_flags 3] S0 $read_line(0) S1 $read_line(1)] $x $y]
lassign [hold_gate [register u_core.u_expander.window_first] [q_net [register u_core.u_expander.select_first]]] hold enable
lassign [location [driver $hold]] x y
set held [gate sg13g2_a22oi_1 select_hold [list A1 $enable A2 $line_polarity B1 [q_net $select] B2 $hold] $x $y]
connect $select D [gate sg13g2_inv_1 select_next [list A $held] $x $y]

# The message register loads on a send. Its model's next state is q & hold | data & ~hold, with hold
# low on a send, and the new one loads the dispatcher's frame flag under the same hold.
set message [register {u_core.u_dispatch.msg[197]}]
set cell [driver [pin_net $message D]]
if {[[$cell getMaster] getName] ne "sg13g2_a21o_1" || [[pin_net $cell A1] getName] ne [[q_net $message] getName]} {
    error "polarity: the message register's hold gate is not as expected"
}
set hold [pin_net $cell A2]
set message_flag [dict get $flag u_core.u_dispatch.msg_negative]
lassign [location $cell] x y
set loaded [gate sg13g2_nor2b_1 message_load [list A $hold B_N [q_net [dict get $flag u_core.u_dispatch.frame_negative]]] $x $y]
connect $message_flag D [gate sg13g2_a21o_1 message_next [list A1 [q_net $message_flag] A2 $hold B1 $loaded] $x $y]

foreach {name model_name} $pairs {
    if {$name in {u_core.u_expander.select_negative u_core.u_dispatch.msg_negative}} {
        continue
    }
    set model [register $model_name]
    set d [twin_net [pin_net $model D]]
    if {$d eq [pin_net $model D]} {
        error "polarity: $name would load the same next state as [plain_name $model]"
    }
    connect [dict get $flag $name] D $d
}
note "[llength $new_registers] registers and [dict size $copies] copied cone cells"

# COMPLEMENT
# Each pixel's XOR gate takes the prefix's output where the output stage reads it: at the skid
# register's data pin and at the pins of the output register's cone that read the same net or its
# buffers. The prefix's own loads, the line parity's seed among them, keep the uncomplemented beat.
# The gate reads the net that fed the skid register, behind the buffers that repair put there, since
# on the prefix's own net its wire loaded the seed's path (1.3 ns short on a first trial).

proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$load getMaster] getName]]} {
            lappend nets {*}[buffer_tree [[output_term $load] getNet]]
        }
    }
    return $nets
}

proc cone_pins {flop nets depth} {
    set pins {}
    set queue [list [list $flop 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] cell level
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getName] in $nets} {
                lappend pins $iterm
                continue
            }
            set source [driver $net]
            if {$level < $depth && $source ne "NULL" && [combinational $source] && ![dict exists $seen [$source getName]]} {
                dict set seen [$source getName] 1
                lappend queue [list $source [expr {$level + 1}]]
            }
        }
    }
    return $pins
}

set output u_core.u_expander.u_output
set polarity [q_net [dict get $flag u_core.u_expander.u_prefix.out_negative]]
set complement {}
set moved_pins 0
for {set bit 0} {$bit < 128} {incr bit} {
    set skid [register $output.skid_pixels\[$bit\]]
    set pixel [register $output.pix_tdata\[$bit\]]
    set input [pin_net $skid D]
    set net $input
    while {[string match sg13g2_buf* [[[driver $net] getMaster] getName]]} {
        set net [pin_net [driver $net] A]
    }
    set tree [lmap item [buffer_tree $net] {$item getName}]
    set pins [list [$skid findITerm D] {*}[cone_pins $pixel $tree 3]]
    if {[llength $pins] < 2} {
        error "polarity: the output register of bit $bit does not read the prefix's output"
    }
    lassign [location $skid] x y
    set xor [new_cell sg13g2_xor2_1 eco_polarity_complement_$bit $x $y]
    connect $xor A $input
    connect $xor B $polarity
    set complemented [new_net eco_polarity_complement_net_$bit]
    connect $xor X $complemented
    foreach iterm $pins {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $complemented
        incr moved_pins
    }
    lappend complement $xor
}
note "128 XOR gates take $moved_pins output-stage pins"

# The flag reaches the 128 gates through a two-level tree of buffers, eight loads each, grouped by place.
proc spread {loads input prefix x y} {
    set groups [expr {([llength $loads] + 7) / 8}]
    set sorted [lsort -command {apply {{a b} {
        lassign [location $a] ax ay
        lassign [location $b] bx by
        expr {$ax == $bx ? $ay - $by : $ax - $bx}
    }}} $loads]
    set buffers {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * 8}] [expr {$group * 8 + 7}]]
        set sx 0
        set sy 0
        foreach member $members {
            lassign [location $member] mx my
            incr sx $mx
            incr sy $my
        }
        set buffer [new_cell sg13g2_buf_2 eco_polarity_${prefix}_$group [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        set net [new_net eco_polarity_${prefix}_net_$group]
        connect $buffer X $net
        foreach member $members {
            foreach iterm [$member getITerms] {
                if {[$iterm getNet] eq $input} {
                    connect $member [[$iterm getMTerm] getName] $net
                }
            }
        }
        connect $buffer A $input
        lappend buffers $buffer
    }
    return $buffers
}

set leaves [spread $complement $polarity polarity_leaf 0 0]
set branches [spread $leaves $polarity polarity_branch 0 0]
note "[llength $leaves] leaf and [llength $branches] branch buffers carry the flag to the XOR gates"

# READ DATA
# Read data bit 2 at CTRL takes NEGATIVE, and the ID's version field reads 2: bit 9 set and bit 8
# clear at address 0. The new next state of each read data register is its old one with the accepted
# read of that address forced in, so the gates see the address and handshake ports after their buffers.

proc port_net {name} {
    return [lindex [port_chain $name] end]
}

set reader [register {u_aon.u_regs.reg_rdata[2]}]
lassign [location $reader] x y
set arready [pin_net [driver [[$block findBTerm reg_arready] getNet]] A]
set accepted [gate sg13g2_and2_1 read_accept [list A [port_net reg_arvalid] B $arready] $x $y 1]
set high_zero [gate sg13g2_nor4_1 address_high [list A [port_net {reg_araddr[11]}] B [port_net {reg_araddr[10]}] \
    C [port_net {reg_araddr[9]}] D [port_net {reg_araddr[8]}]] $x $y 1]
set middle_zero [gate sg13g2_nor4_1 address_middle [list A [port_net {reg_araddr[7]}] B [port_net {reg_araddr[6]}] \
    C [port_net {reg_araddr[5]}] D [port_net {reg_araddr[4]}]] $x $y 1]
set at_ctrl [gate sg13g2_nor2b_1 address_ctrl [list A [port_net {reg_araddr[3]}] B_N [port_net {reg_araddr[2]}]] $x $y 1]
set at_id [gate sg13g2_nor2_1 address_id [list A [port_net {reg_araddr[3]}] B [port_net {reg_araddr[2]}]] $x $y 1]
set ctrl_read [gate sg13g2_and4_1 ctrl_read [list A $high_zero B $middle_zero C $at_ctrl D $accepted] $x $y 1]
set id_read [gate sg13g2_and4_1 id_read [list A $high_zero B $middle_zero C $at_id D $accepted] $x $y 1]
set negative_read [gate sg13g2_and2_1 negative_read [list A $ctrl_read B [q_net $negative]] $x $y 1]

foreach {bit master pins} {
    2 sg13g2_or2_1   {A OLD B negative_read}
    9 sg13g2_or2_1   {A OLD B id_read}
    8 sg13g2_nor2b_1 {A id_read B_N OLD}
} {
    set flop [register u_aon.u_regs.reg_rdata\[$bit\]]
    set old [pin_net $flop D]
    set inputs [string map [list OLD [$old getName] negative_read [$negative_read getName] id_read [$id_read getName]] $pins]
    lassign [location $flop] fx fy
    set cell [new_cell $master eco_polarity_read_data_$bit $fx $fy 1]
    foreach {pin name} $inputs {
        connect $cell $pin [$block findNet $name]
    }
    set next [new_net eco_polarity_read_data_net_$bit]
    connect $cell [[[output_term $cell] getMTerm] getName] $next
    connect $flop D $next
}
note "read data of ID bits 9:8 and CTRL bit 2 changed"

# RESET HOLD IN SHIFT
# Read back with the kit's cell views and the hand-off parasitics, rst_n reached the first stage of
# the core reset synchronizer 0.032 ns inside its hold window in shift mode at the fast corner, and
# with that mended the first stage of the clk reset synchronizer 0.023 ns inside it. A delay cell at
# each register's data pin holds it and lies on no other path.
foreach synchronizer {core clk} {
    set first_stage [register u_aon.u_${synchronizer}_reset_sync.stage_first]
    lassign [location $first_stage] x y
    connect $first_stage D [gate sg13g2_dlygate4sd1_1 ${synchronizer}_reset_hold [list A [pin_net $first_stage D]] $x $y 1]
}

# UNUSED BUFFERS
# A buffer of the prefix's output that fed only the output stage drives nothing now and goes.

set removed {}
proc drop_unloaded_buffers {net} {
    while {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
           && ![llength [$net getBTerms]]} {
        set cell [driver $net]
        if {$cell eq "NULL" || ![string match sg13g2_buf* [[$cell getMaster] getName]]} {
            return
        }
        set input [pin_net $cell A]
        lappend ::removed [list [plain_name $cell] "buffer of the prefix output that fed only the output stage"]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $input
    }
}
foreach xor $complement {
    foreach net [buffer_tree [pin_net $xor A]] {
        drop_unloaded_buffers $net
    }
}
note "[llength $removed] buffers left without loads removed"

# REPAIR OF THE NEW NETS
# Every cell and net of the start layout is held, so that slew, setup and hold repair work only on
# what the change made. The kit's cell views are loaded beside the flow's, as in the routed repair.

set held {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        continue
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
proc net_pins {net} {
    set names [lmap iterm [$net getITerms] {$iterm getName}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $names]
}

# A start net that the change gave new pins is repaired with the new ones, since a hold buffer on a
# new scan link, for one, goes on the net that the link shares with the chain.
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]
        && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach {corner file} {slow_kit slow_1p08V_125C fast_kit fast_1p32V_m40C} {
    if {$corner in $corners} {
        read_spef -corner $corner $extraction/$file.spef
    }
}

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -through [get_pins eco_polarity_complement_*/X] -group_path_count 5 \
    -digits 3 > $reports.complement.txt
repair_design -cap_margin 5 -slew_margin 5
repair_timing -setup -setup_margin 0.1

# The XOR gates add about 0.3 ns to the prefix's paths into the output and skid registers. With the
# kit's cell views that left pix_tdata 0.198 ns short at the slow corner on a first trial, where the
# prefix's last levels drive long wires. Repair may buffer the start layout's nets in the fan-in of
# those registers, and only buffer, so no start cell is resized or moved.
set output_cone {}
for {set bit 0} {$bit < 128} {incr bit} {
    foreach name [list $output.pix_tdata\[$bit\] $output.skid_pixels\[$bit\]] {
        set queue [list [list [driver [pin_net [register $name] D]] 0]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] cell level
            set queue [lrange $queue 1 end]
            if {$cell eq "NULL" || ![combinational $cell] || $level > 12} {
                continue
            }
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $output_cone [$net getName]]} {
                    dict set output_cone [$net getName] $net
                    if {[$iterm isInputSignal]} {
                        lappend queue [list [driver $net] [expr {$level + 1}]]
                    }
                }
            }
        }
    }
}
set released 0
foreach net $held_nets {
    if {[dict exists $output_cone [$net getName]]} {
        $net setDoNotTouch 0
        incr released
    }
}
note "$released nets in the output stage's fan-in open to buffering"
repair_timing -setup -setup_margin 0.1 -sequence buffer
repair_timing -hold -hold_margin 0.03 -setup_margin 0.1 {*}$hold_repair_options
summary "functional repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports.electrical.txt

foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

report_checks -path_delay max -group_path_count 10 -slack_max 0.05 -digits 3 > $reports.setup.txt
report_checks -path_delay max -corner slow_kit -to [get_pins -of_objects [get_cells u_core.u_expander.u_output.pix_tdata*] -filter "direction == input"] \
    -group_path_count 3 -digits 3 > $reports.output_stage.txt
report_checks -path_delay min -group_path_count 10 -slack_max 0.02 -digits 3 > $reports.hold.txt

source flow/filler_sites.tcl
index_fillers eco_polarity_fill_

# Cells that repair added join their domain first, as in every repair of this flow.
join_domains
set placed 0
set farthest {0 none}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![string match eco_polarity_fill_* [plain_name $inst]]} {
        set distance [place_on_fillers $inst]
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance [plain_name $inst]]
        }
        incr placed
    }
}
note [format "%d new cells placed on filler sites, farthest %.1f um from its aim (%s), %d fillers added" \
    $placed {*}$farthest $refilled]
check_placement -verbose

# CHANGES
# Every start cell keeps its place and master, and every net whose pins changed loses its wires.

set added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized [plain_name $inst]
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved [plain_name $inst]
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        lappend rerouted $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set handle [open $reports.changes.txt w]
puts $handle "cells added $added"
puts $handle "cells removed [llength $removed]"
puts $handle "cells resized [llength $resized]"
puts $handle "cells moved [llength $moved]"
puts $handle "nets rerouted [llength $rerouted]"
foreach item $removed {
    puts $handle "removed [lindex $item 0]: [lindex $item 1]"
}
foreach name $resized {
    puts $handle "resized $name"
}
foreach name $moved {
    puts $handle "moved $name"
}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        puts $handle "added [plain_name $inst] [[$inst getMaster] getName]"
    }
}
foreach net $rerouted {
    puts $handle "rerouted [string map {\\ {}} [$net getName]]"
}
close $handle
note "cells added $added, removed [llength $removed], resized [llength $resized], moved [llength $moved], nets rerouted [llength $rerouted]"
if {[llength $moved] || [llength $resized]} {
    error "polarity: start cells were moved or resized"
}

# ROUTING

global_route -end_incremental
connect_supplies
detailed_route -output_drc $reports.drc.rpt -verbose 1
check_antennas -report_file $reports.antenna.rpt
join_by_rows
connect_supplies
check_placement -verbose
