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
            if {[is_added $inst]} {
                $group removeInst $inst
            }
        }
    }
    set pending {}
    foreach inst [$block getInsts] {
        if {![is_aon $inst]} {
            continue
        }
        set clamp [regexp {clamp} [plain_name $inst]]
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
        if {![is_added $inst]} {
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

# Fillers and antenna diodes drive nothing. Each joins the domain of the rows it stands in.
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
        if {$drives} {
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
