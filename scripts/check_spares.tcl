set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

proc fail {message} {
    puts "spares: FAIL $message"
    incr ::failures
}

proc stop {message} {
    fail $message
    puts "check_spares: FAIL"
    exit 1
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Up to CHECK_SHOW examples of each fault are printed (five unless set), and the count of all of them.
set shown [expr {[info exists ::env(CHECK_SHOW)] ? $::env(CHECK_SHOW) : 5}]

proc report {label faults total} {
    if {$total == 0} {
        fail "$label, nothing to check"
        return
    }
    if {[llength $faults] == 0} {
        puts "spares: $label, $total checked, PASS"
        return
    }
    foreach fault [lrange $faults 0 [expr {$::shown - 1}]] {
        puts "spares:   $fault"
    }
    fail "$label, [llength $faults] of $total"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

foreach name {CHECK_DEF CHECK_PLAN} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "$name must name a readable file"
    }
}

# PLAN

set plan [dict create]
set clusters [dict create]
set channel [open $::env(CHECK_PLAN)]
set header ""
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
        set header $fields
        if {$header ne {name master cluster domain clock x_um y_um}} {
            close $channel
            stop "the plan's header is '$line'"
        }
        continue
    }
    if {[llength $fields] != 7} {
        close $channel
        stop "the plan has a line of [llength $fields] fields: '$line'"
    }
    lassign $fields name master cluster domain clock x y
    dict set plan $name [dict create master $master cluster $cluster domain $domain clock $clock x $x y $y]
    dict set clusters $cluster $domain
}
close $channel
if {[dict size $plan] == 0} {
    stop "the plan lists no spare cells"
}

# USED SPARES
# After a metal-only change CHECK_USED lists the spare pins that it moved, each with its new net.

set used [dict create]
set checking_used [expr {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""}]
if {$checking_used} {
    if {![file readable $::env(CHECK_USED)]} {
        stop "CHECK_USED must name a readable file"
    }
    set channel [open $::env(CHECK_USED)]
    set header ""
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            if {$header ne {spare pin net}} {
                close $channel
                stop "the used list's header is '$line'"
            }
            continue
        }
        if {[llength $fields] != 3} {
            close $channel
            stop "the used list has a line of [llength $fields] fields: '$line'"
        }
        lassign $fields name pin net
        if {[dict exists $used $name $pin]} {
            close $channel
            stop "the used list names $name/$pin twice"
        }
        dict set used $name $pin $net
    }
    close $channel
    if {[dict size $used] == 0} {
        stop "the used list names no spare pins"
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
set aon_region [$block findRegion PD_AON]
if {$aon_region eq "NULL" || [llength [$aon_region getBoundaries]] == 0} {
    stop "the layout has no always-on region PD_AON"
}
set core_gate [$block findInst u_aon.u_core_clock_gate.u_cell]
if {$core_gate eq "NULL"} {
    stop "the layout has no switched clock gate u_aon.u_core_clock_gate.u_cell"
}

proc is_aon {inst} {
    set group [$inst getGroup]
    return [expr {$group ne "NULL" && [$group getName] eq "PD_AON"}]
}

proc domain_of {inst} {
    return [expr {[is_aon $inst] ? "aon" : "sw"}]
}

proc is_register {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

set spares [dict create]
set registers {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match spare_* $name]} {
        dict set spares $name $inst
    } elseif {[is_register $inst]} {
        lappend registers $inst
    }
}
puts "spares: plan of [dict size $plan] cells in [dict size $clusters] clusters, [dict size $spares] spare cells in the layout,\
    [llength $registers] registers"
if {[dict size $spares] == 0} {
    stop "the layout has no spare cells"
}
if {[llength $registers] == 0} {
    stop "the layout has no registers"
}

# SOURCES
# A clock pin leads back through buffers, inverters and clock gates to a port. The result for every
# net on the way is kept, since most registers share the upper levels of their tree:
# {source parity gates core}, with the number of clock gates passed and whether the switched
# domain's gate is among them.

set clock_sources [dict create]

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc clock_source {net} {
    set trail {}
    while {1} {
        if {$net eq "NULL"} {
            set result {open 0 0 0}
            break
        }
        if {[dict exists $::clock_sources $net]} {
            set result [dict get $::clock_sources $net]
            break
        }
        set port [input_port $net]
        if {$port ne ""} {
            set result [list $port 0 0 0]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength $trail] > 200} {
            set result {undriven 0 0 0}
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend trail [list $net 0 0 0]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend trail [list $net 1 0 0]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            lappend trail [list $net 0 1 [expr {$inst eq $::core_gate}]]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set result [list "$master [plain_name $inst]" 0 0 0]
            break
        }
    }
    foreach step [lreverse $trail] {
        lassign $step step_net inverts gate core
        lassign $result source parity gates through
        set result [list $source [expr {$parity ^ $inverts}] [expr {$gates + $gate}] [expr {$through || $core}]]
        dict set ::clock_sources $step_net $result
    }
    return $result
}

# The net that NET leads back to through buffers, inverters and delay cells, with the parity of the
# inverters. With added_only set, only cells that the flow added count, not those of u_core or u_aon.
proc buffered_source {net added_only} {
    set parity 0
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set name [plain_name $inst]
        set master [[$inst getMaster] getName]
        if {($added_only && [regexp {^(u_(core|aon)[./]|spare_)} $name])
                || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            break
        }
        if {[string match sg13g2_inv_* $master]} {
            set parity [expr {!$parity}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $net $parity]
}

# SPARE FLOPS

set spare_flops {}
dict for {name inst} $spares {
    if {[is_register $inst]} {
        lappend spare_flops $inst
    }
}
if {[llength $spare_flops] == 0} {
    fail "the layout has no spare flops"
}

# USED PINS
# Every listed pin is on its listed net. The output of a spare gate that the list does not name must
# be open, so that a use missing from the list shows.

proc spare_role {name} {
    regexp {^spare_(.+)_([^_]+)$} $name -> cluster role
    return [list $cluster $role]
}

proc same_net {first second} {
    return [expr {[string map {\\ {}} $first] eq [string map {\\ {}} $second]}]
}

set used_flops {}
set unused_flops $spare_flops
if {$checking_used} {
    set faults {}
    set total 0
    dict for {name pins} $used {
        dict for {pin expected} $pins {
            incr total
            if {![dict exists $spares $name]} {
                lappend faults "$name/$pin of the used list: the layout has no $name"
                continue
            }
            set iterm [[dict get $spares $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend faults "$name/$pin of the used list: [[[dict get $spares $name] getMaster] getName] has no pin $pin"
                continue
            }
            set found [net_name [$iterm getNet]]
            if {![same_net $found $expected]} {
                lappend faults "$name/$pin is on $found, not on its listed net $expected"
            }
        }
    }
    report "used spare pins on their listed nets" $faults $total

    set faults {}
    set outputs 0
    dict for {name inst} $spares {
        lassign [spare_role $name] cluster role
        if {[string match tie* $role] || [is_register $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isOutputSignal] || [dict exists $used $name $pin]} {
                continue
            }
            incr outputs
            if {[$iterm getNet] ne "NULL"} {
                lappend faults "$name/$pin drives [[$iterm getNet] getName], which the used list does not name"
            }
        }
    }
    report "spare outputs open unless listed" $faults $outputs

    set unused_flops {}
    foreach inst $spare_flops {
        if {[dict exists $used [plain_name $inst]]} {
            lappend used_flops $inst
        } else {
            lappend unused_flops $inst
        }
    }
    puts "spares: [dict size $used] spares used, [llength $used_flops] of them flops,\
        [llength $unused_flops] unused spare flops of [llength $spare_flops]"
}

# REGISTERS NEAR SPARE FLOPS
# Each register needs a spare flop of its own domain and clock within reach, measured along rows and
# columns between cell centres. After a change only the unused spare flops count, and a used spare
# flop counts as a register. Registers out of reach are then listed, but do not fail the check.

set reach_um 300
set targets [dict create]
foreach inst $unused_flops {
    set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    dict lappend targets "[domain_of $inst] $clock" [concat [centre $inst] [plain_name $inst]]
}

set faults {}
set worst -1
set worst_name ""
set counts [dict create]
set used_counts [dict create]
set unreached [dict create]
foreach inst [concat $registers $used_flops] {
    set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    set key "[domain_of $inst] $clock"
    dict incr counts $key
    if {[string match spare_* [plain_name $inst]]} {
        dict incr used_counts $key
    }
    if {![dict exists $targets $key]} {
        lappend faults "[plain_name $inst] on $clock in domain [domain_of $inst] has no spare flop of its domain and clock"
        dict lappend unreached $key "[plain_name $inst], no unused spare flop of its domain and clock"
        continue
    }
    lassign [centre $inst] x y
    set nearest -1
    foreach target [dict get $targets $key] {
        set distance [expr {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set nearest_name [lindex $target 2]
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name "[plain_name $inst] to $nearest_name"
    }
    if {[microns $nearest] > $reach_um} {
        lappend faults [format "%s on %s in domain %s is %.1f um from the nearest spare flop of its domain and clock (%s)" \
            [plain_name $inst] $clock [domain_of $inst] [microns $nearest] $nearest_name]
        dict lappend unreached $key [format "%s, %.1f um from the nearest unused spare flop of its domain and clock (%s)" \
            [plain_name $inst] [microns $nearest] $nearest_name]
    }
}
if {!$checking_used} {
    foreach key [lsort -unique [concat [dict keys $counts] [dict keys $targets]]] {
        puts "spares: domain [lindex $key 0] on [lindex $key 1]:\
            [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] registers,\
            [expr {[dict exists $targets $key] ? [llength [dict get $targets $key]] : 0}] spare flops"
    }
    if {$worst >= 0} {
        puts [format "spares: registers %d, farthest %.1f um from a spare flop of its domain and clock (%s), limit %d um" \
            [llength $registers] [microns $worst] $worst_name $reach_um]
    }
    report "registers within $reach_um um of a spare flop of their domain and clock" $faults [llength $registers]
} else {
    set all [expr {[llength $registers] + [llength $used_flops]}]
    foreach key [lsort -unique [concat [dict keys $counts] [dict keys $targets]]] {
        set far [expr {[dict exists $unreached $key] ? [llength [dict get $unreached $key]] : 0}]
        puts "spares: domain [lindex $key 0] on [lindex $key 1]:\
            [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] registers\
            ([expr {[dict exists $used_counts $key] ? [dict get $used_counts $key] : 0}] of them used spare flops),\
            [expr {[dict exists $targets $key] ? [llength [dict get $targets $key]] : 0}] unused spare flops,\
            $far beyond $reach_um um"
    }
    foreach key [lsort [dict keys $unreached]] {
        foreach line [dict get $unreached $key] {
            puts "spares:   beyond reach, [lindex $key 0] on [lindex $key 1]: $line"
        }
    }
    if {$worst >= 0} {
        puts [format "spares: registers %d, farthest %.1f um from an unused spare flop of its domain and clock (%s)" \
            $all [microns $worst] $worst_name]
    }
    puts "spares: registers within $reach_um um of an unused spare flop of their domain and clock,\
        [expr {$all - [llength $faults]}] of $all, reported only"
}

# TIES
# Every spare input, a flop's D included, hangs on a tie of its own cluster unless the used list
# names it, and no tie drives more than eight pins.

set tie_limit 8
set faults {}
set ties 0
dict for {name inst} $spares {
    lassign [spare_role $name] cluster role
    if {![string match tie* $role]} {
        continue
    }
    incr ties
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
        lappend faults "$name drives no net"
        continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $tie_limit} {
        lappend faults "$name drives $loads pins on [$net getName], more than $tie_limit"
    }
}
report "spare ties driving at most $tie_limit pins" $faults $ties

set faults {}
set pins 0
dict for {name inst} $spares {
    lassign [spare_role $name] cluster role
    if {[string match tie* $role]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ([is_register $inst] && $pin ne "D") || [dict exists $used $name $pin]} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        set source [expr {$driver eq "NULL" ? "" : [plain_name [$driver getInst]]}]
        if {![regexp "^spare_${cluster}_tie(lo|hi)\\d+\$" $source]} {
            lappend faults "$name/$pin is on [net_name $net], not on a tie of cluster $cluster"
        }
    }
}
report "spare inputs on ties of their own cluster" $faults $pins

# PLAN AND LAYOUT
# After legalization the spares are fixed, so none stands farther from its planned corner than
# legalization moved it.

set drift_um 20
set faults {}
set worst 0
dict for {name planned} $plan {
    if {![dict exists $spares $name]} {
        lappend faults "$name of the plan is missing from the layout"
        continue
    }
    set inst [dict get $spares $name]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $planned master]} {
        lappend faults "$name has master $master, not [dict get $planned master]"
    }
    if {![$inst isFixed]} {
        lappend faults "$name is [$inst getPlacementStatus], not FIXED"
    }
    lassign [$inst getLocation] x y
    set moved [expr {abs([microns $x] - [dict get $planned x]) + abs([microns $y] - [dict get $planned y])}]
    set worst [expr {max($worst, $moved)}]
    if {$moved > $drift_um} {
        lappend faults [format "%s stands %.2f um from its planned corner (%.3f, %.3f)" $name $moved \
            [dict get $planned x] [dict get $planned y]]
    }
}
dict for {name inst} $spares {
    if {![dict exists $plan $name]} {
        lappend faults "$name of the layout is not in the plan"
    }
}
puts [format "spares: farthest spare %.2f um from its planned corner, limit %d um" $worst $drift_um]
report "spares present, of their master, fixed and within $drift_um um of the plan" $faults \
    [llength [lsort -unique [concat [dict keys $plan] [dict keys $spares]]]]

# CLOCK LEAVES
# A spare flop hangs on a leaf buffer of its domain's tree. The switched tree passes the switched
# domain's clock gate and no other, the always-on trees pass none.

set faults {}
foreach inst $spare_flops {
    set name [plain_name $inst]
    if {![dict exists $plan $name]} {
        continue
    }
    set domain [dict get $plan $name domain]
    set expected [dict get $plan $name clock]
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        lappend faults "$name/CLK on [net_name $net] is not driven by a clock buffer"
        continue
    }
    lassign [clock_source $net] source parity gates core
    set gates_expected [expr {$domain eq "sw" ? 1 : 0}]
    if {$source ne $expected || $parity || $gates != $gates_expected || $core != $gates_expected} {
        set path [expr {$core ? "through the switched clock gate" : "not through the switched clock gate"}]
        lappend faults "$name/CLK leads to $source[expr {$parity ? { inverted} : {}}] $path (clock gates passed: $gates),\
            where $domain on $expected is planned"
    }
}
report "spare flops on a leaf of their domain's clock tree" $faults [llength $spare_flops]

# RESETS
# The switched and always-on clk resets come from their synchronizers. The reg_clk reset is the
# source of most reg_clk registers' reset pins, as the flow chose it, with tied pins left out.

proc sync_output {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm X] eq "NULL"} {
        stop "the layout has no reset synchronizer output $name/X"
    }
    return [[$inst findITerm X] getNet]
}

set reset_nets [dict create]
dict set reset_nets "sw clk" [sync_output u_aon.u_core_reset_sync.u_bypass]
dict set reset_nets "aon clk" [sync_output u_aon.u_clk_reset_sync.u_bypass]
set counts [dict create]
foreach inst $registers {
    if {[lindex [clock_source [[$inst findITerm CLK] getNet]] 0] ne "reg_clk"} {
        continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    lassign [buffered_source [$pin getNet] 1] source parity
    set driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
    if {$parity == 0 && $driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        dict incr counts $source
    }
}
if {[dict size $counts] == 0} {
    stop "no reg_clk register has a reset pin"
}
set reg_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
dict set reset_nets "aon reg_clk" $reg_reset
dict for {key net} $reset_nets {
    set driver [$net getFirstOutput]
    puts "spares: reset of [lindex $key 0] on [lindex $key 1] is [$net getName],\
        from [expr {$driver eq "NULL" ? "no driver" : [plain_name [$driver getInst]]}]"
}

set faults {}
foreach inst $spare_flops {
    set name [plain_name $inst]
    if {![dict exists $plan $name]} {
        continue
    }
    set key "[dict get $plan $name domain] [dict get $plan $name clock]"
    if {![dict exists $reset_nets $key]} {
        lappend faults "$name is planned on $key, which has no reset"
        continue
    }
    set expected [dict get $reset_nets $key]
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        lappend faults "$name/RESET_B is open"
        continue
    }
    lassign [buffered_source $net 1] source parity
    if {$source ne $expected || $parity} {
        set driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
        lappend faults "$name/RESET_B on [$net getName] leads to [net_name $source][expr {$parity ? { inverted} : {}}]\
            from [expr {$driver eq "NULL" ? "no driver" : [plain_name [$driver getInst]]}],\
            not to the reset [$expected getName] of $key"
    }
}
report "spare flops on the reset of their domain and clock" $faults [llength $spare_flops]

# SCAN CHAINS
# Each chain is followed from its scan_in port, flop by flop through SCD and Q, to its scan_out port.
# Repair puts buffers, delay cells and inverters into the links, and a switched chain leaves through
# its test_mode gate and its clamp, so these pass a link on.

proc chain_reach {net parity} {
    set inputs {}
    set ports {}
    set pending [list [list $net $parity]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending end] net parity
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend ports [list [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set name [plain_name $inst]
            if {$pin eq "SCD" && [string match sg13g2_sdfrbp* $master]} {
                lappend inputs [list $inst $parity]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $parity]
            } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
            } elseif {[string match sg13g2_and2* $master] && (($pin in {A B} && [regexp {(^|\.)u_clamp_\w+\.} $name])
                    || ($pin eq "A" && [regexp {^scan_out_gate_\d+$} $name]))} {
                lappend pending [list [[$inst findITerm X] getNet] $parity]
            }
        }
    }
    return [list $inputs $ports]
}

# {flops fault} of chain INDEX, the fault empty when the chain runs whole from scan_in to scan_out
proc trace_chain {index} {
    set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        return [list {} "the layout has no scan_in\[$index\]"]
    }
    set net [$port getNet]
    set parity 0
    set chain {}
    set visited [dict create]
    while {1} {
        lassign [chain_reach $net $parity] inputs ports
        set wrong [lsearch -all -inline -not -exact -index 0 $ports "scan_out\[$index\]"]
        if {[llength $wrong]} {
            return [list $chain "chain $index reaches [lindex $wrong 0 0] after [llength $chain] flops"]
        }
        if {[llength $inputs] > 1} {
            return [list $chain "chain $index forks after [llength $chain] flops into [llength $inputs] scan inputs"]
        }
        if {[llength $inputs] && [llength $ports]} {
            return [list $chain "chain $index reaches its scan_out after [llength $chain] flops and goes on"]
        }
        if {[llength $ports]} {
            return [list $chain ""]
        }
        if {[llength $inputs] == 0} {
            set last [expr {[llength $chain] ? [plain_name [lindex $chain end]] : "scan_in\[$index\]"}]
            return [list $chain "chain $index is cut after [llength $chain] flops, at $last"]
        }
        lassign [lindex $inputs 0] flop parity
        if {[dict exists $visited $flop]} {
            return [list $chain "chain $index loops back to [plain_name $flop]"]
        }
        dict set visited $flop 1
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
    }
}

set chain_of [dict create]
set chain_faults [dict create]
set lengths {}
for {set index 0} {$index < 18} {incr index} {
    lassign [trace_chain $index] chain fault
    foreach flop $chain {
        dict set chain_of $flop $index
    }
    if {$fault ne ""} {
        dict set chain_faults $index $fault
        puts "spares: $fault"
    }
    lappend lengths [llength $chain]
}
puts "spares: chain lengths [join $lengths { }], [dict size $chain_faults] of 18 broken"

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    stop "the layout has no port scan_en"
}
set scan_enable [$scan_port getNet]
set faults {}
foreach inst $spare_flops {
    set name [plain_name $inst]
    if {![dict exists $plan $name]} {
        continue
    }
    set domain [dict get $plan $name domain]
    set clock [dict get $plan $name clock]
    set chains [expr {$domain eq "sw" ? [list 0 15] : ($clock eq "clk" ? {16 16} : {17 17})}]
    if {![dict exists $chain_of $inst]} {
        lappend faults "$name is on no chain from a scan_in port"
    } else {
        set index [dict get $chain_of $inst]
        if {[dict exists $chain_faults $index]} {
            lappend faults "$name is on chain $index, which does not reach its scan_out"
        } elseif {$index < [lindex $chains 0] || $index > [lindex $chains 1]} {
            lappend faults "$name is on chain $index, not a chain of $domain on $clock"
        }
    }
    set net [[$inst findITerm SCE] getNet]
    lassign [buffered_source $net 0] source parity
    if {$source ne $scan_enable || $parity} {
        lappend faults "$name/SCE on [net_name $net] leads to [net_name $source][expr {$parity ? { inverted} : {}}], not to scan_en"
    }
}
report "spare flops on a whole scan chain of their domain and clock, and on scan_en" $faults [llength $spare_flops]

# DOMAINS
# A spare belongs to the domain of the rows it stands in, as the flow assigns it, and its power pin
# is on that domain's supply.

set aon_boxes [$aon_region getBoundaries]
set faults {}
dict for {name inst} $spares {
    lassign [centre $inst] x y
    set inside 0
    foreach box $aon_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set inside 1
        }
    }
    set aon [is_aon $inst]
    if {$aon && !$inside} {
        lappend faults "$name is in PD_AON but stands outside its region"
    } elseif {!$aon && $inside} {
        lappend faults "$name stands in the PD_AON region but is not in PD_AON"
    }
    if {[dict exists $plan $name] && [dict get $plan $name domain] ne [domain_of $inst]} {
        lappend faults "$name is planned [dict get $plan $name domain] but is [domain_of $inst] in the layout"
    }
    set supply [expr {$aon ? "VDD_AON" : "VDD_SW"}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [net_name [$iterm getNet]] ne $supply} {
            lappend faults "$name/[[$iterm getMTerm] getName] is on [net_name [$iterm getNet]], not $supply"
        }
    }
}
report "spares in the domain of their rows and on its supply" $faults [dict size $spares]

if {$failures} {
    puts "spares: $failures checks failed"
    puts "check_spares: FAIL"
    exit 1
}
puts "check_spares: PASS"
