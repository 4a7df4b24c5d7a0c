# DOMAIN UPKEEP
# Cells that repair adds take the group of a load, or none. They leave it and are judged again: one
# that drives an always-on pin, directly or through other added cells, is always-on, and all others
# are switched. A clamp's data input is on the switched side. It is told from the enable by where it
# comes from, since repair may swap the pins of an AND gate.

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_aon {inst} {
    set group [$inst getGroup]
    return [expr {$group ne "NULL" && [$group getName] eq "PD_AON"}]
}

proc is_added {inst} {
    return [expr {![[$inst getMaster] isBlock] && ![regexp {^u_(core|aon)[./]} [plain_name $inst]]}]
}

# SPARES
# A spare cell (flow/spares.tcl) takes the domain of the rows it stands in, as fill does, since an
# unused spare's open output drives nothing by which its domain could be told. A spare AND2 on
# always-on rows with an input from iso_n counts as a clamp, so that a fix may clamp a new switched
# output with it.

proc is_spare {inst} {
    return [string match spare_* [plain_name $inst]]
}

# The net that NET leads back to through buffers and inverters that the flow added, and the count of
# inversions on the way: repair buffers the clamps' enable with inverter pairs.
proc source_net {net} {
    set inversions 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_added $inst] || [is_spare $inst] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
            break
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $net [expr {$inversions % 2}]]
}

# iso_n is the enable that the clamps of the netlist share: the source most of their inputs lead to.
proc iso_source {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_aon[./].*clamp} [plain_name $inst]] || ![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict incr counts [source_net [$iterm getNet]]
            }
        }
    }
    if {[dict size $counts] == 0} {
        error "domains: no clamps in the design"
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc is_clamp_cell {inst} {
    if {[regexp {clamp} [plain_name $inst]]} {
        return 1
    }
    if {![is_spare $inst] || ![is_aon $inst] || ![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
        return 0
    }
    if {![info exists ::iso_source_net]} {
        set ::iso_source_net [iso_source]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_net [$iterm getNet]] eq $::iso_source_net} {
            return 1
        }
    }
    return 0
}

proc from_switched {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![is_added $inst]} {
            return [expr {![is_aon $inst]}]
        }
        set input [$inst getFirstInput]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc join_domains {} {
    set block [ord::get_db_block]
    set aon_group [$block findGroup PD_AON]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            if {[is_added $inst] && ![is_spare $inst]} {
                $group removeInst $inst
            }
        }
    }
    unset -nocomplain ::iso_source_net
    set pending {}
    foreach inst [$block getInsts] {
        if {![is_aon $inst]} {
            continue
        }
        set clamp [is_clamp_cell $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && !($clamp && [from_switched [$iterm getNet]])} {
                lappend pending [$iterm getNet]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend pending [$bterm getNet]
        }
    }

    set joined 0
    set crossings 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_aon $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {![is_added $inst] || [is_spare $inst]} {
            if {!$crossings} {
                set example "[plain_name $inst] drives [$net getName]"
            }
            incr crossings
            continue
        }
        $aon_group addInst $inst
        incr joined
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pending [$iterm getNet]
            }
        }
    }
    puts "domains: $joined new cells joined the always-on domain"
    if {$crossings} {
        error "domains: $crossings always-on nets are driven from the switched domain without a clamp, such as $example"
    }
    join_by_rows
}

# Fillers and antenna diodes drive nothing, and spares take their rows' domain too. Each joins the
# domain of the rows it stands in.
proc join_by_rows {} {
    set block [ord::get_db_block]
    set aon_group [$block findGroup PD_AON]
    set boxes [[$block findRegion PD_AON] getBoundaries]
    set joined 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set drives 1
                break
            }
        }
        if {$drives && ![is_spare $inst]} {
            continue
        }
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        set inside 0
        foreach box $boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set inside 1
            }
        }
        set group [$inst getGroup]
        if {$inside && ![is_aon $inst]} {
            if {$group ne "NULL"} {
                $group removeInst $inst
            }
            $aon_group addInst $inst
            incr joined
        } elseif {!$inside && [is_aon $inst]} {
            $aon_group removeInst $inst
        }
    }
    puts "domains: $joined cells without outputs joined the always-on domain by their rows"
}

# Always-on cells outside their region, and switched cells inside it, go to the nearest point of
# the right side before legalization, because the legalizer searches only near a cell's place.
proc gather_strays {} {
    set block [ord::get_db_block]
    set boxes [[$block findRegion PD_AON] getBoundaries]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
            continue
        }
        set bbox [$inst getBBox]
        set width [expr {[$bbox xMax] - [$bbox xMin]}]
        set height [expr {[$bbox yMax] - [$bbox yMin]}]
        set x [$bbox xMin]
        set y [$bbox yMin]
        set inside 0
        set best {}
        foreach box $boxes {
            if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
                set inside 1
            }
            set nx [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            set ny [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $nx $ny $box]
            }
        }
        if {[is_aon $inst] && !$inside} {
            $inst setLocation [lindex $best 1] [lindex $best 2]
            incr moved
        } elseif {![is_aon $inst] && $inside} {
            set box [lindex $best 3]
            set exits [list \
                [list [expr {$x - [$box xMin] + $width}] [expr {[$box xMin] - $width}] $y] \
                [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
                [list [expr {$y - [$box yMin] + $height}] $x [expr {[$box yMin] - $height}]] \
                [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
            lassign [lindex [lsort -integer -index 0 $exits] 0] distance nx ny
            $inst setLocation $nx $ny
            incr moved
        }
    }
    puts "domains: $moved cells moved to their own domain"
}

proc connect_supplies {} {
    set block [ord::get_db_block]
    foreach name {VDD_SW VDD_AON VSS} {
        set supply($name) [$block findNet $name]
        set joined($name) 0
    }
    foreach inst [$block getInsts] {
        set power [expr {[is_aon $inst] ? "VDD_AON" : "VDD_SW"}]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER   { set name $power }
                GROUND  { set name VSS }
                default { continue }
            }
            if {[$iterm getNet] ne $supply($name)} {
                $iterm connect $supply($name)
                $iterm setSpecial
            }
            incr joined($name)
        }
        $inst setDoNotTouch $held
    }
    puts "domains: supply pins on VDD_SW $joined(VDD_SW), VDD_AON $joined(VDD_AON), VSS $joined(VSS)"
}

# The bus stages stay in the middle third of the channel. Placement pulls all 514 stage cells east,
# toward bus_out, so they pile against the east end of the range that this holds them to, and
# legalization spreads the pile. They are held 100 um inside the third, since at eight lanes
# legalization moved flops from that pile up to 43 um past the line they were held to.
proc keep_bus_stages {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set third [expr {([$core xMax] - [$core xMin]) / 3}]
    set margin [expr {100 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {[regexp {^u_aon[./]u_bus_pipe[./]} [plain_name $inst]]} {
            lassign [$inst getLocation] x y
            set x [expr {min(max($x, [$core xMin] + $third + $margin), [$core xMax] - $third - $margin - [[$inst getMaster] getWidth])}]
            $inst setLocation $x $y
        }
    }
}

# BUS REPEATERS
# The bus runs the length of the always-on channel, from bus_in on the west edge through the stage in
# the middle third to bus_out on the east edge. Repair buffers its long wires where the placement
# then stood, and the stage then moves, so repeaters were left beside the input buffers and each still
# drove about 2 mm. Each bit's chain from its port buffer to its stage flop is found here by query, and
# gets one repeater for every 800 um of its span, spaced evenly along it.

proc bus_chain {bterm} {
    set net [$bterm getNet]
    set chain {}
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[$bterm getIoType] eq "INPUT"} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} {
                error "domains: [$net getName] on the way from [$bterm getName] has [llength $loads] loads"
            }
            set inst [[lindex $loads 0] getInst]
        } else {
            set inst [[$net getFirstOutput] getInst]
        }
        lappend chain $inst
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $chain
        }
        set net [expr {[$bterm getIoType] eq "INPUT" ? [[$inst findITerm X] getNet] : [[$inst findITerm A] getNet]}]
    }
    error "domains: no register within eight cells of [$bterm getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc space_bus_repeaters {spacing_um} {
    set block [ord::get_db_block]
    set spacing [expr {$spacing_um * [$block getDbUnitsPerMicron]}]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set added 0
    set removed 0
    set placed 0
    set held 0
    set branched 0
    set resized 0
    set smallest [[ord::get_db] findMaster sg13g2_buf_1]
    foreach bterm [$block getBTerms] {
        if {![regexp {^bus_(in|out)_(data\[\d+\]|valid)$} [$bterm getName]]} {
            continue
        }
        set chain [bus_chain $bterm]
        lassign [centre [lindex $chain 0]] x0 y0
        lassign [centre [lindex $chain end]] x1 y1
        set segments [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($spacing))))}]
        set repeaters [lrange $chain 1 end-1]
        while {[llength $repeaters] > $segments - 1} {
            bypass_buffer [lindex $repeaters end]
            set repeaters [lrange $repeaters 0 end-1]
            incr removed
        }
        while {[llength $repeaters] < $segments - 1} {
            set name bus_repeater$::bus_repeater_count
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType SIGNAL
            set stage [lindex $chain end]
            set last [expr {[llength $repeaters] ? [lindex $repeaters end] : [lindex $chain 0]}]
            if {[$bterm getIoType] eq "INPUT"} {
                set old [[$last findITerm X] getNet]
                [$inst findITerm A] connect $old
                [$inst findITerm X] connect $net
                foreach iterm [$old getITerms] {
                    if {[$iterm getInst] eq $stage} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
            } else {
                set load [$last findITerm A]
                [$inst findITerm A] connect [$load getNet]
                $load disconnect
                $load connect $net
                [$inst findITerm X] connect $net
            }
            lappend repeaters $inst
            incr ::bus_repeater_count
            incr added
        }
        # The chain starts from the smallest buffer throughout, and later repairs size up only where
        # timing needs it.
        foreach inst [concat [lrange $chain 0 0] $repeaters] {
            if {[$inst getMaster] ne $smallest} {
                $inst swapMaster $smallest
                incr resized
            }
        }

        set index 0
        foreach inst $repeaters {
            incr index
            set x [expr {$x0 + ($x1 - $x0) * $index / $segments - [[$inst getMaster] getWidth] / 2}]
            set y [expr {$y0 + ($y1 - $y0) * $index / $segments - [[$inst getMaster] getHeight] / 2}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr placed
        }

        # An out flop's Q also drives the next flop of its scan chain. Where that flop is far, as in a
        # trial where the chain left the channel with a hop of 1,766 um, the scan load moves behind a
        # buffer of its own beside the flop, so that the hop is not part of the bus wire.
        if {[$bterm getIoType] eq "OUTPUT"} {
            set stage [lindex $chain end]
            set next [lindex [concat [lrange $chain 0 0] $repeaters] end]
            set output [$stage findITerm Q]
            set net [$output getNet]
            lassign [centre $stage] xs ys
            set others {}
            set far 0
            foreach iterm [$net getITerms] {
                if {$iterm ne $output && [$iterm getInst] ne $next} {
                    lappend others $iterm
                    lassign [centre [$iterm getInst]] xo yo
                    if {abs($xo - $xs) + abs($yo - $ys) > 200 * [$block getDbUnitsPerMicron]} {
                        set far 1
                    }
                }
            }
            if {$far} {
                set name bus_branch_buffer$::bus_repeater_count
                set inst [odb::dbInst_create $block $master $name]
                set branch [odb::dbNet_create $block ${name}_net]
                $branch setSigType SIGNAL
                [$inst findITerm A] connect $net
                [$inst findITerm X] connect $branch
                foreach iterm $others {
                    $iterm disconnect
                    $iterm connect $branch
                }
                lassign [$stage getLocation] x y
                $inst setLocation [expr {$x + [[$stage getMaster] getWidth]}] $y
                $inst setPlacementStatus PLACED
                incr ::bus_repeater_count
                incr branched
                $net setDoNotTouch 1
                incr held
            }
        }

        # Later repairs may size the repeaters but not buffer their wires again. In a trial, the repair
        # at global route took one bit's second repeater out and moved the first to the west edge.
        set cells [concat [lrange $chain 0 0] $repeaters [lrange $chain end end]]
        foreach driver [lrange $cells 0 end-1] load [lrange $cells 1 end] {
            foreach iterm [$load getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 2
                        && [[$net getFirstOutput] getInst] eq $driver} {
                    $net setDoNotTouch 1
                    incr held
                }
            }
            foreach iterm [$driver getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 2
                        && [[$net getFirstOutput] getInst] eq $load} {
                    $net setDoNotTouch 1
                    incr held
                }
            }
        }
    }
    puts "domains: $placed bus repeaters spaced along their wires, $added added and $removed removed, $held wires held,\
        $branched other loads of out flops moved behind a buffer, $resized buffers set to [$smallest getName]"
}
set ::bus_repeater_count 0
