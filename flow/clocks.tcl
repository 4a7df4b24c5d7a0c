# REG_CLK DELAY
# Buffers of the kind the trees use, strung between the reg_clk pin and its tree, bring the reg_clk
# registers to the insertion delay of the clk registers they exchange data with.

proc delay_clock_root {port master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set index 0
    while {[$block findInst ${port}_delay_$index] ne "NULL"} {
        incr index
    }
    set name ${port}_delay_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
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

proc remove_clock_root_delay {port} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${port}_delay_[expr {$index + 1}]] ne "NULL"} {
        incr index
    }
    set buffer [$block findInst ${port}_delay_$index]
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

# The reg_clk delay chain is lengthened or shortened until the mean arrival at the reg_clk registers
# lies within half a buffer stage of the mean arrival at the clk registers they meet. REFRESH, if
# given, estimates the wires again after each change.
proc balance_crossing_clocks {master {refresh ""}} {
    lassign [crossing_clock_pins] reg_pins clk_pins
    set stage 0.0
    for {set round 0} {$round < 40} {incr round} {
        set gap [expr {[mean_arrival $clk_pins] - [mean_arrival $reg_pins]}]
        puts [format "clocks: %d reg_clk and %d clk registers meet, clk arrives %.3f ns after reg_clk" \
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
# Each SRAM port is clocked by a buffer hung beside the leaf buffer that clocks most of the registers taking
# its read data, or, for a port that is only written, most of the registers that drive its address.
# The copy hangs one level above the leaf, so the SRAM is clocked about one buffer earlier than those
# registers. The read gains that time, and the SRAM's inputs have several nanoseconds to spare. Where
# that net already drives eight pins, the Liberty fanout limit, the copy shares the leaf's input, or
# else hangs a level higher.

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

# Returns the net that the copy for PORT of MACRO hangs on, the leaf buffer of the registers and
# their count. A copy that already hangs on a net does not count against that net's fanout.
proc sram_clock_source {macro port {copy NULL}} {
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
    set leaf_input [[$leaf_buffer getFirstInput] getNet]
    set above {}
    set net $leaf_input
    for {set level 0} {$level < 3} {incr level} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver getFirstInput] getNet]
        lappend above $net
    }
    foreach candidate [list {*}[lrange $above 0 0] $leaf_input {*}[lrange $above 1 end]] {
        set loads [expr {[$candidate getITermCount] - 1}]
        if {$copy ne "NULL" && [[$copy getFirstInput] getNet] eq $candidate} {
            incr loads -1
        }
        if {$loads < 8} {
            return [list $candidate $leaf_buffer [llength $nets]]
        }
    }
    error "clocks: every net above the leaf [$leaf_buffer getName] already drives eight pins"
}

# A copy stands beside the driver of the net it hangs on and drives the wire to its SRAM, so it is
# the kit's strongest buffer. Placed at the SRAM, its input wire loaded a leaf-level buffer, and in
# L25 one SRAM was clocked 1.0 ns after its read registers that way. A leaf-sized copy beside the
# driver left 0.75 ns of slew at two SRAM clock pins (L26), over their 0.595 ns limit.
set sram_clock_master sg13g2_buf_16

proc place_sram_clock {copy} {
    set changed 0
    set master [[ord::get_db] findMaster $::sram_clock_master]
    if {[$copy getMaster] ne $master} {
        $copy swapMaster $master
        set changed 1
    }
    set driver [[[$copy getFirstInput] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "clocks: the net ahead of [$copy getName] has no driver"
    }
    lassign [[$driver getInst] getLocation] x y
    lassign [$copy getLocation] copy_x copy_y
    if {abs($x - $copy_x) + abs($y - $copy_y) <= 20 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        return $changed
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return 1
}

# Repairs after the tree move registers between leaves, and a copy can be left on a branch that no
# longer clocks its SRAM's registers. Each copy is hung again where its registers now are, and
# stands beside the new driver.
proc rehang_sram_clocks {} {
    set block [ord::get_db_block]
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            if {![regexp {^([AB])_CLK$} [[$iterm getMTerm] getName] name port]} {
                continue
            }
            set copy [$block findInst "[$macro getName]_${port}_clock"]
            if {$copy eq "NULL"} {
                error "clocks: [$macro getName] has no clock copy for port $port"
            }
            lassign [sram_clock_source $macro $port $copy] source leaf_buffer registers
            set input [$copy getFirstInput]
            set old [[$input getNet] getName]
            if {[$input getNet] ne $source} {
                $input disconnect
                $input connect $source
            }
            if {[place_sram_clock $copy] || $old ne [$source getName]} {
                puts "clocks: [$copy getName] hangs on [$source getName] (was $old), beside leaf [$leaf_buffer getName]"
                incr moved
            }
        }
    }
    return $moved
}
