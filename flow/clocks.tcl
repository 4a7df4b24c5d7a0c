# REG_CLK DELAY
# Buffers of the kind the trees use, strung between the reg_clk pin and its tree, bring the reg_clk
# registers to the insertion delay of the clk registers they exchange data with. The same kind of
# chain between the clk pin and the always-on clk tree, with the switched domain's clock gate left on
# the pin, brings the always-on registers to the switched ones. PREFIX names the chain's buffers;
# KEEP lists pins that stay on the port's net.

proc delay_clock_root {port master {prefix ""} {keep {}}} {
    if {$prefix eq ""} {
        set prefix ${port}_delay
    }
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {$iterm in $keep} {
            continue
        }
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

proc remove_clock_root_delay {port {prefix ""}} {
    if {$prefix eq ""} {
        set prefix ${port}_delay
    }
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_[expr {$index + 1}]] ne "NULL"} {
        incr index
    }
    set buffer [$block findInst ${prefix}_$index]
    if {$buffer eq "NULL"} {
        return 0
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return 1
}

# ALWAYS-ON CLK
# The switched domain's clock gate stands at the clk pin, and the switched tree behind it is deeper
# than the always-on tree beside it: on L31, extracted at the slow corner, the always-on registers'
# mean arrival was 2.356 ns and the switched ones' 2.616 ns. The always-on tree gets a delay chain
# of its own, after the pin and beside the gate, until the two means lie within half a buffer stage.

proc switched_clock_gate_pin {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm clk] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "clocks: the clk pin's net holds [llength $found] clock gates, not the switched domain's one"
    }
    return [lindex $found 0]
}

# {always-on mean, switched mean} of the arrivals at the clk registers, SRAMs left out
proc clk_domain_means {} {
    set sums {0.0 0.0}
    set counts {0 0}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match RM_* [get_property $cell ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) >= 1e6} {
            continue
        }
        set side [expr {[string match u_core* [get_full_name $cell]] ? 1 : 0}]
        lset sums $side [expr {[lindex $sums $side] + $arrival}]
        lset counts $side [expr {[lindex $counts $side] + 1}]
    }
    if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
        error "clocks: no always-on or no switched clk registers found"
    }
    return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

proc balance_aon_clock {master {refresh ""}} {
    set gate [switched_clock_gate_pin]
    set stage 0.0
    for {set round 0} {$round < 20} {incr round} {
        lassign [clk_domain_means] aon switched
        set gap [expr {$switched - $aon}]
        puts [format "clocks: always-on clk mean %.3f ns, switched clk mean %.3f ns" $aon $switched]
        if {abs($gap) <= ($stage > 0.0 ? $stage / 2 : 0.05)} {
            break
        }
        if {$gap > 0} {
            delay_clock_root clk $master clk_aon_delay [list $gate]
        } elseif {![remove_clock_root_delay clk clk_aon_delay]} {
            break
        }
        if {$refresh ne ""} {
            uplevel #0 $refresh
        }
        set stage [expr {abs([lindex [clk_domain_means] 0] - $aon)}]
        if {$stage == 0.0} {
            error "clocks: the always-on clk delay chain did not change its arrival"
        }
    }
    return $gap
}

# CROSSINGS
# The registers on either side of the paths between reg_clk and clk: every reg_clk register, and
# each clk register or clock gate that a reg_clk register drives or is driven by.

proc capture_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    if {[get_property $pin is_register_clock]} {
        return $pin
    }
    set inst [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $inst ref_name]]} {
        return [get_pins -of_objects $inst -filter "is_clock == 1"]
    }
    return [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] 0]
}

proc crossing_clock_pins {} {
    set reg_side [dict create]
    set clk_side [dict create]
    foreach clock_pin [all_registers -clock [get_clocks reg_clk] -clock_pins] {
        set register [get_cells -of_objects $clock_pin]
        dict set reg_side [get_full_name $clock_pin] $clock_pin
        set outputs [get_pins -of_objects $register -filter "direction == output"]
        set inputs [get_pins -of_objects $register -filter "direction == input && is_clock == 0"]
        set pins [concat [get_fanout -from $outputs -endpoints_only -flat] \
            [get_fanin -to $inputs -startpoints_only -flat]]
        foreach pin $pins {
            set other [capture_clock_pin $pin]
            if {$other ne "" && [lsearch -exact [lmap clock [get_property $other clocks] {get_name $clock}] clk] >= 0} {
                dict set clk_side [get_full_name $other] $other
            }
        }
    }
    return [list [dict values $reg_side] [dict values $clk_side]]
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# The middle of the arrivals at the clk registers that meet reg_clk registers, clock gates left out:
# each register pair across the crossing is held to a bound, so the reg_clk registers are best placed
# midway between the earliest and the latest of them. The switched domain's clock gate stands at the
# root of the clk tree and is timed by its own check.
proc middle_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return 0.0
    }
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# The reg_clk delay chain is lengthened or shortened until the mean arrival at the reg_clk registers
# lies within half a buffer stage of the middle of the arrivals at the clk registers they meet. On
# L31 the clk registers there spread from 2.386 to 2.839 ns (slow corner, extracted); balanced to
# their mean, which the switched registers outnumber, reg_clk came 0.36 ns after the earliest, over
# the bound of the clock-tree check. REFRESH, if given, estimates the wires again after each change.
proc balance_crossing_clocks {master {refresh ""}} {
    lassign [crossing_clock_pins] reg_pins clk_pins
    set stage 0.0
    for {set round 0} {$round < 40} {incr round} {
        set gap [expr {[middle_arrival $clk_pins] - [mean_arrival $reg_pins]}]
        puts [format "clocks: %d reg_clk and %d clk registers meet, the middle of clk arrives %.3f ns after reg_clk" \
            [llength $reg_pins] [llength $clk_pins] $gap]
        if {abs($gap) <= ($stage > 0.0 ? $stage / 2 : 0.05)} {
            break
        }
        set before [mean_arrival $reg_pins]
        if {$gap > 0} {
            delay_clock_root reg_clk $master
        } elseif {![remove_clock_root_delay reg_clk]} {
            break
        }
        if {$refresh ne ""} {
            uplevel #0 $refresh
        }
        set stage [expr {abs([mean_arrival $reg_pins] - $before)}]
        if {$stage == 0.0} {
            error "clocks: the reg_clk delay chain did not change its arrival"
        }
    }
    return $gap
}

# SRAM CLOCKS
# Each SRAM port is clocked by a copy, a buffer hung above the leaf that clocks most of the registers
# taking its read data, or, for a port that is only written, most of the registers that drive its
# address. Hung two levels above the registers' clock net, the SRAM is clocked about as early as those
# registers or one buffer earlier, and the read gains that time, while the SRAM's inputs have several
# nanoseconds to spare. Where that net already drives eight pins, the Liberty fanout limit, the copy
# hangs one level above, or higher.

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

# Returns the net that the clock of PORT of MACRO hangs on, the leaf buffer of the registers, their
# count and the nets that were tried. The net is empty where all of them already drive eight pins.
# HANG, the buffer that already hangs on one of them, does not count against that net's fanout.
proc sram_clock_source {macro port {hang NULL}} {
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
        error "clocks: no register found for [$macro getName] port $port"
    }
    set counts [dict create]
    foreach net $nets {
        dict incr counts $net
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set leaf_buffer [[$leaf getFirstOutput] getInst]

    # The tree may be built of buffers or of inverters, so only nets of the registers' own clock
    # polarity qualify, two levels above the registers' net first, then one, three and four.
    set levels [dict create]
    set net $leaf
    set inverted 0
    for {set level 1} {$level <= 4} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf* $master]} {
            break
        }
        set net [[[$driver getInst] getFirstInput] getNet]
        if {!$inverted} {
            dict set levels $level $net
        }
    }
    set candidates {}
    foreach level {2 1 3 4} {
        if {[dict exists $levels $level]} {
            lappend candidates [dict get $levels $level]
        }
    }
    foreach candidate $candidates {
        set loads [expr {[$candidate getITermCount] - 1}]
        if {$hang ne "NULL" && [[$hang getFirstInput] getNet] eq $candidate} {
            incr loads -1
        }
        if {$loads < 8} {
            return [list $candidate $leaf_buffer [llength $nets] $candidates]
        }
    }
    return [list "" $leaf_buffer [llength $nets] $candidates]
}

# The copy stands at its SRAM's clock pin, so that the pin sees a short wire. Where the driver of the
# net it hangs on stands further away, a feed buffer beside that driver carries the long wire, which
# would otherwise load a tree buffer that may be as small as sg13g2_buf_2. In L25 such a wire clocked
# one SRAM 1.0 ns after its read registers. A copy beside the driver, with the long wire after it,
# left up to 0.63 ns of slew at an SRAM clock pin (L26), over its 0.595 ns limit, and 0.18 ns of wire
# delay that cost hold at the SRAM's inputs.
set sram_clock_master sg13g2_buf_16
set sram_clock_reach 250.0

proc wire_sram_clock {copy pin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::sram_clock_master]
    set changed 0
    if {[$copy getMaster] ne $master} {
        $copy swapMaster $master
        set changed 1
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$copy getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 20 * $units} {
        $copy setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $copy setPlacementStatus PLACED
        set changed 1
    }

    set feed [$block findInst "[$copy getName]_feed"]
    set source [[[expr {$feed eq "NULL" ? $copy : $feed}] getFirstInput] getNet]
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
        error "clocks: the net ahead of [$copy getName] has no driver"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($units)}]
    if {$distance > $::sram_clock_reach && $feed eq "NULL"} {
        set feed [odb::dbInst_create $block $master "[$copy getName]_feed"]
        set net [odb::dbNet_create $block "[$copy getName]_feed_net"]
        [$feed getFirstInput] connect $source
        [$feed getFirstOutput] connect $net
        [$copy getFirstInput] disconnect
        [$copy getFirstInput] connect $net
        $feed setLocation $driver_x $driver_y
        $feed setPlacementStatus PLACED
        set changed 1
    } elseif {$distance <= $::sram_clock_reach && $feed ne "NULL"} {
        set net [[$feed getFirstOutput] getNet]
        [$copy getFirstInput] disconnect
        [$copy getFirstInput] connect $source
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $net
        set changed 1
    } elseif {$feed ne "NULL"} {
        lassign [$feed getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * $units} {
            $feed setLocation $driver_x $driver_y
            $feed setPlacementStatus PLACED
            set changed 1
        }
    }
    return $changed
}

# Hangs the clock pin of PORT of MACRO on the tree: a new copy above the leaf of its registers, or,
# where every net there already drives eight pins, the copy of another SRAM on one of those nets.
proc hang_sram_clock {macro port pin} {
    set block [ord::get_db_block]
    lassign [sram_clock_source $macro $port] source leaf_buffer registers candidates
    if {$source eq ""} {
        foreach inst [$block getInsts] {
            if {[regexp {_[AB]_clock(_feed)?$} [$inst getName]] && [[$inst getFirstInput] getNet] in $candidates} {
                set copy [$block findInst [regsub {_feed$} [$inst getName] {}]]
                $pin connect [[$copy getFirstOutput] getNet]
                puts "clocks: [$macro getName]/[[$pin getMTerm] getName] shares [$copy getName], beside leaf [$leaf_buffer getName]"
                return
            }
        }
        error "clocks: no net of the registers' clock polarity above the leaf [$leaf_buffer getName] has room for another pin"
    }
    set name "[$macro getName]_${port}_clock"
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$copy getFirstInput] connect $source
    [$copy getFirstOutput] connect $net
    $pin connect $net
    wire_sram_clock $copy $pin
    puts "clocks: [$macro getName]/[[$pin getMTerm] getName] beside leaf [$leaf_buffer getName] ($registers registers), [$source getITermCount] pins on its input net"
}

# Repairs after the tree move registers between leaves, and a copy can be left on a branch that no
# longer clocks its SRAM's registers. Each copy is hung again where its registers now are.
proc rehang_sram_clocks {} {
    set block [ord::get_db_block]
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach pin [$macro getITerms] {
            if {![regexp {^([AB])_CLK$} [[$pin getMTerm] getName] name port]} {
                continue
            }
            set copy [$block findInst "[$macro getName]_${port}_clock"]
            if {$copy eq "NULL"} {
                set driver [[[$pin getNet] getFirstOutput] getInst]
                if {![regexp {_[AB]_clock$} [$driver getName]]} {
                    error "clocks: [$macro getName]/$name has no clock copy"
                }
                continue
            }
            set feed [$block findInst "[$copy getName]_feed"]
            set hang [expr {$feed eq "NULL" ? $copy : $feed}]
            lassign [sram_clock_source $macro $port $hang] source leaf_buffer
            set input [$hang getFirstInput]
            set old [[$input getNet] getName]
            if {$source ne "" && [$input getNet] ne $source} {
                $input disconnect
                $input connect $source
            }
            if {[wire_sram_clock $copy $pin] || $old ne [[$input getNet] getName]} {
                puts "clocks: [$copy getName] hangs on [[$input getNet] getName] (was $old), beside leaf [$leaf_buffer getName]"
                incr moved
            }
        }
    }
    return $moved
}

# An SRAM whose read still misses after setup repair is clocked one level higher on its branch, a
# buffer or two inverters earlier. Its inputs have nanoseconds of setup to spare, and their hold
# gains. In L29 a record store's read kept -0.064 ns after repair.
proc advance_sram_clocks {margin} {
    set block [ord::get_db_block]
    set advanced 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set paths [find_timing_paths -from [get_cells [$macro getName]] -path_delay max -group_path_count 1]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $margin} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        foreach port {A B} {
            set copy [$block findInst "[$macro getName]_${port}_clock"]
            if {$copy eq "NULL"} {
                continue
            }
            set feed [$block findInst "[$copy getName]_feed"]
            set hang [expr {$feed eq "NULL" ? $copy : $feed}]
            set net [[$hang getFirstInput] getNet]
            set inverted 0
            set target ""
            for {set level 0} {$level < 4 && $target eq ""} {incr level} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set master [[[$driver getInst] getMaster] getName]
                if {[string match sg13g2_inv* $master]} {
                    set inverted [expr {!$inverted}]
                } elseif {![string match sg13g2_buf* $master]} {
                    break
                }
                set net [[[$driver getInst] getFirstInput] getNet]
                if {!$inverted && [$net getITermCount] - 1 < 8} {
                    set target $net
                }
            }
            if {$target eq ""} {
                continue
            }
            set old [[[$hang getFirstInput] getNet] getName]
            [$hang getFirstInput] disconnect
            [$hang getFirstInput] connect $target
            puts [format "clocks: %s read slack %.3f ns, %s moved from %s to %s" [$macro getName] $slack \
                [$hang getName] $old [$target getName]]
            incr advanced
        }
    }
    return $advanced
}
