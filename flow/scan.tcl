# SCAN FLOPS
# Every flop of the netlist has a scan twin with the same pins plus SCD and SCE. The masters differ in
# pin count, so each flop is rebuilt under its own name, with its nets and power domain.

proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> q_only drive]} {
            continue
        }
        set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp${q_only}_$drive]
        if {$scan_master eq "NULL"} {
            error "scan: no scan twin for $master_name"
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        $inst rename ${name}.replaced
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flops replaced by scan flops"
}

# CHAINS
# Eighteen chains: 16 switched on clk, scan_in[15:0] to scan_out[15:0] through the clamps, then one
# always-on chain on clk and one on reg_clk. A chain never leaves its domain or its clock, so it needs
# no lockup latch. The switched flops are cut into 16 areas of equal count, four columns of four, and
# each chain runs through its area in rows of alternating direction.

proc clock_root {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc order_by_rows {flops row_height} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int($y / $row_height)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc split_even {items parts key} {
    set sorted [lsort -integer -index $key $items]
    set count [llength $sorted]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend pieces [lrange $sorted $first $last]
    }
    return $pieces
}

# The tie cells and port buffers that held a scan output low go once nothing reads them.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {[$net getITermCount] > 1 || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(tie|buf)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# A switched chain's scan output passes an AND gate with test_mode ahead of its clamp, so that it is 0
# in functional use. Its last flop holds data that may be unknown after power-up until first written:
# in L28 five chains ended on flops with a working reset whose data still came from unwritten storage,
# and scan_out showed unknown values for about 130 cycles after each power-up.
proc gate_scan_output {index chain_net last_flop} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$index]
    set output [odb::dbNet_create $block scan_out_gate_${index}_net]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm X] connect $output
    lassign [$last_flop getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {[$last_flop getGroup] ne "NULL"} {
        [$last_flop getGroup] addInst $gate
    }
    return $output
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set band [expr {4 * [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]}]
    set first_stage {reset_sync[./]stage_first}

    set switched {}
    set aon_clk {}
    set aon_reg_clk {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan: [$inst getName] is not placed"
        }
        set root [clock_root [$inst findITerm CLK]]
        set group [$inst getGroup]
        set aon [expr {$group ne "NULL" && [$group getName] eq "PD_AON"}]
        lassign [$inst getLocation] x y
        if {!$aon && $root eq "clk"} {
            lappend switched [list $x $y $inst]
        } elseif {$aon && $root eq "clk"} {
            lappend aon_clk $inst
        } elseif {$aon && $root eq "reg_clk"} {
            lappend aon_reg_clk $inst
        } else {
            error "scan: [$inst getName] is on clock '$root' in domain [expr {$aon ? {PD_AON} : {PD_SW}}]"
        }
    }

    set chains {}
    foreach column [split_even $switched 4 0] {
        foreach area [split_even $column 4 1] {
            lappend chains [order_by_rows [lmap entry $area {lindex $entry 2}] $band]
        }
    }
    lappend chains [order_by_rows $aon_clk $band]
    lappend chains [order_by_rows $aon_reg_clk $band]

    set scan_enable [[$block findBTerm scan_en] getNet]
    set lengths {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]

        # A chain may not end on the first stage of a reset synchronizer.
        set names [lmap flop $chain {string map {\\ {}} [$flop getName]}]
        if {[regexp $first_stage [lindex $names end]]} {
            set spare [lsearch -regexp -not $names $first_stage]
            set chain [lreplace $chain $spare $spare]
            lappend chain [lindex [lindex $chains $index] $spare]
        }

        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        set position 0
        foreach flop $chain {
            [$flop findITerm SCD] connect $previous
            [$flop findITerm SCE] connect $scan_enable
            set output [$flop findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_${index}_$position"]
                $output connect $previous
            }
            incr position
        }

        # The switched chains leave through their clamps, the always-on ones drive the port. A port
        # buffer may stand between the clamp and the port.
        set port [$block findBTerm "scan_out\[$index\]"]
        set driver [[$port getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set clamp [expr {$driver ne "NULL" && [string match sg13g2_and2* [[[$driver getInst] getMaster] getName]]}]
        if {$index < 16 && !$clamp} {
            error "scan: scan_out\[$index\] has no clamp to pass"
        }
        if {$clamp} {
            set input [[$driver getInst] findITerm A]
            set old_net [$input getNet]
            $input disconnect
            $input connect [gate_scan_output $index $previous [lindex $chain end]]
        } else {
            set old_net [$port getNet]
            $port disconnect
            $port connect $previous
            if {[$old_net getName] eq [$port getName]} {
                $old_net rename "scan_tie_$index"
            }
        }
        remove_unread $old_net
        lappend lengths [llength $chain]
    }

    set switched_lengths [lrange $lengths 0 15]
    set shortest [tcl::mathfunc::min {*}$switched_lengths]
    set longest [tcl::mathfunc::max {*}$switched_lengths]
    puts "scan: chain lengths [join $lengths { }]"
    puts [format "scan: switched chains within %.2f%%" [expr {100.0 * ($longest - $shortest) / $longest}]]
}
