# BAND LATENESS BY SPARES
# The change of release 3.1 on release 3.0's final layout: spare pins move from their ties to logic
# nets and spare outputs get nets. No instance is added, removed, moved or resized. Every net whose pins
# change loses its wire, and the route of the next step gives it a new one.

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set changed_nets [dict create]
set lost_pins [dict create]
set used_pins {}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "band_late: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[instance $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "band_late: $inst_name/$pin has no net"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "band_late: net [$net getName] has no driving cell"
}

# Walks upstream from a pin: each step takes the driver of the net in hand and moves to the net on the
# named input of that driver. The master of the last driver is checked, so that a walk that lands on
# another gate stops the stage.
proc upstream {start steps master} {
    lassign [split $start /] inst_name pin
    set net [pin_net $inst_name $pin]
    foreach step $steps {
        set driver [[driver_of $net] getInst]
        set net [[$driver findITerm $step] getNet]
    }
    set last [[[driver_of $net] getInst] getMaster]
    if {![string match $master [$last getName]]} {
        error "band_late: [$net getName] is driven by [$last getName], not $master"
    }
    return $net
}

# Nets that one inverter level below a net carry its complement
proc inverted {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
            lappend outputs [[$inst findITerm Y] getNet]
        }
    }
    return $outputs
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {net inst_name} {
    lassign [[instance $inst_name] getLocation] x y
    set best 1e12
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] ix iy
        set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
    }
    return $best
}

# Of several nets of one signal, the nearest to a spare with room for one more load under the
# library's fanout limit of 8
proc nearest_with_room {nets inst_name} {
    set best ""
    foreach net $nets {
        if {[fanout $net] >= 8} {
            continue
        }
        if {$best eq "" || [distance $net $inst_name] < [distance $best $inst_name]} {
            set best $net
        }
    }
    if {$best eq ""} {
        error "band_late: no net with room near $inst_name"
    }
    return $best
}

proc mark {net} {
    dict set ::changed_nets [$net getName] 1
}

# A net that loses a pin keeps a stub of wire to it, so it is routed anew. A net that only gains pins
# keeps its wire, and the route adds the branches to the new pins.
proc mark_lost {net} {
    dict set ::lost_pins [$net getName] 1
}

# Moves a pin to a net. Spares and tie nets are dont_touch, which the database keeps from any change,
# so the mark is lifted for the edit and set again after it.
proc connect {inst_name pin net} {
    set inst [instance $inst_name]
    set iterm [$inst findITerm $pin]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
        mark $old
        mark_lost $old
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
    mark $net
    if {[string match spare_* $inst_name]} {
        lappend ::used_pins [list $inst_name $pin [$net getName]]
    }
    puts "band_late: $inst_name/$pin -> [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# TAPS ON RELEASE 3.0'S NETS
# Each is found from the register or port it belongs to.

# Readout
set frame_end [upstream {u_core.u_expander.select_frame_end$_DFFE_PN0P_/D} {A A2} sg13g2_nand2_1]
set line_end [upstream {u_core.u_expander.read_line[0]$_DFFE_PN0P_/D} {A2} sg13g2_nor2b_1]
set read_active [pin_net {u_core.u_expander.read_active$_DFFE_PN0P_} Q]

# The drain request reaches the readout through buffers from the sequencer's register.
set drain [pin_net {u_aon.u_power_seq.drain_req$_DFF_PN0_} Q]
while {1} {
    set next ""
    foreach iterm [$drain getITerms] {
        if {[string match u_core.u_expander.* [[$iterm getInst] getName]]} {
            set next done
            break
        }
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$next eq "done"} {
        break
    }
    if {$next eq ""} {
        error "band_late: the drain request does not reach the readout through buffers"
    }
    set drain $next
}

# Interrupt registers
set clear_write [upstream {u_aon.u_regs.irq_status[4]$_DFF_PN0_/D} {A1 A} sg13g2_nor2b_2]
set enable_write_n [upstream {u_aon.u_regs.irq_enable[4]$_DFFE_PN0P_/D} {A A1} sg13g2_nand3_1]
set irq_next_old [pin_net {u_aon.u_regs.reg_irq$_DFF_PN0_} D]
set core_valid_n [upstream {u_aon.u_regs.irq_status[1]$_DFF_PN0_/D} {A2} sg13g2_nand2_2]
set core_valid [nearest_with_room [inverted $core_valid_n] spare_aon5_and2]

# Write data bit 5 after its input cell, a buffer or a hold delay
set port_bit [$block findBTerm {reg_wdata[5]}]
set write_data_5 ""
foreach iterm [[$port_bit getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
            || [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
        set write_data_5 [[[$iterm getInst] findITerm X] getNet]
    }
}
if {$write_data_5 eq ""} {
    error "band_late: reg_wdata\[5\] has no input cell"
}

# Read path: the word decodes of IRQ_STATUS and IRQ_ENABLE are the nets that the gate of read-data bit 4
# pairs with those registers, and the decode of ID the one that gives ID bit 9 its read.
set status_4 [pin_net {u_aon.u_regs.irq_status[4]$_DFF_PN0_} Q]
set enable_4 [pin_net {u_aon.u_regs.irq_enable[4]$_DFFE_PN0P_} Q]
set decode_status ""
set decode_enable ""
foreach iterm [$status_4 getITerms] {
    set gate [$iterm getInst]
    if {![string match sg13g2_a22*oi_1 [[$gate getMaster] getName]]} {
        continue
    }
    set pins [dict create]
    foreach term [$gate getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set pins [[$term getMTerm] getName] [$term getNet]
        }
    }
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        if {[dict exists $pins $first] && [dict get $pins $first] eq $status_4} {
            set decode_status [dict get $pins $second]
        }
        if {[dict exists $pins $first] && [dict get $pins $first] eq $enable_4} {
            set decode_enable [dict get $pins $second]
        }
    }
}
if {$decode_status eq "" || $decode_enable eq ""} {
    error "band_late: no gate reads both IRQ_STATUS\[4\] and IRQ_ENABLE\[4\] with their decodes"
}
set decode_id [upstream {u_aon.u_regs.reg_rdata[9]$_DFFE_PN0P_/D} {A B1} sg13g2_and2_1]
set read_accept [upstream {u_aon.u_regs.reg_rdata[8]$_DFFE_PN0P_/D} {A1 A} sg13g2_inv_*]
set read_accept_n [upstream {u_aon.u_regs.reg_rdata[8]$_DFFE_PN0P_/D} {A1 A A} sg13g2_nand3b_1]
set read_5_old [pin_net {u_aon.u_regs.reg_rdata[5]$_DFFE_PN0P_} D]
set read_8_old [pin_net {u_aon.u_regs.reg_rdata[8]$_DFFE_PN0P_} D]

# The clamp's iso_n: of the leaves that feed the status clamps, the nearest with room
set iso_leaves [dict create]
foreach inst [$block getInsts] {
    if {[string match u_aon.u_clamp_status.g_bit*.u_and [$inst getName]]} {
        dict set iso_leaves [[$inst findITerm B] getNet] 1
    }
}
set iso_n [nearest_with_room [dict keys $iso_leaves] spare_aon4_and2]

foreach {role net} [list frame_end $frame_end line_end $line_end read_active $read_active drain $drain \
        clear_write $clear_write enable_write_n $enable_write_n irq_next_old $irq_next_old core_valid $core_valid \
        write_data_5 $write_data_5 decode_status $decode_status decode_enable $decode_enable decode_id $decode_id \
        read_accept $read_accept read_accept_n $read_accept_n read_5_old $read_5_old read_8_old $read_8_old iso_n $iso_n] {
    puts [format "band_late: tap %-15s %-30s fanout %d" $role [$net getName] [fanout $net]]
}

# SWITCHED LOGIC
# Cluster sw40 beside the readout forms the wait and its one-cycle stretch. dff0 is read_in_frame, dff1
# the wait one cycle late. Their Q nets stay on the scan chains.

set in_frame [pin_net spare_sw40_dff0 Q]
set wait_last [pin_net spare_sw40_dff1 Q]

set frame_end_n [new_net band_late_frame_end_n]
connect spare_sw40_inv0 A $frame_end
connect spare_sw40_inv0 Y $frame_end_n

set in_frame_held [new_net band_late_in_frame_held]
connect spare_sw40_mux2 S $line_end
connect spare_sw40_mux2 A0 $in_frame
connect spare_sw40_mux2 A1 $frame_end_n
connect spare_sw40_mux2 X $in_frame_held

# A drain clears read_in_frame: next = held & !drain, an AOI21 of the complement with the drain, whose
# A2 stays on its tie-high.
set in_frame_held_n [new_net band_late_in_frame_held_n]
connect spare_sw40_inv1 A $in_frame_held
connect spare_sw40_inv1 Y $in_frame_held_n

set in_frame_next [new_net band_late_in_frame_next]
connect spare_sw40_aoi21 A1 $in_frame_held_n
connect spare_sw40_aoi21 B1 $drain
connect spare_sw40_aoi21 Y $in_frame_next
connect spare_sw40_dff0 D $in_frame_next

set readout_stopped [new_net band_late_readout_stopped]
connect spare_sw40_nor2 A $read_active
connect spare_sw40_nor2 B $drain
connect spare_sw40_nor2 Y $readout_stopped

set wait_now [new_net band_late_wait_now]
connect spare_sw40_and2 A $readout_stopped
connect spare_sw40_and2 B $in_frame
connect spare_sw40_and2 X $wait_now
connect spare_sw40_dff1 D $wait_now

set wait [new_net band_late_wait]
connect spare_sw40_or2 A $wait_now
connect spare_sw40_or2 B $wait_last
connect spare_sw40_or2 X $wait

# LONG RUN
# About 1.2 mm to the north-east box in the switched domain, repeated by the buffers of the clusters on
# the way, so that no leg is longer than about 430 um.

set leg [new_net band_late_wait_leg0]
connect spare_sw40_buf A $wait
connect spare_sw40_buf X $leg
set index 0
foreach cluster {sw49 sw58} {
    incr index
    set next_leg [new_net band_late_wait_leg$index]
    connect spare_${cluster}_buf A $leg
    connect spare_${cluster}_buf X $next_leg
    set leg $next_leg
}

# CROSSING
# The AND2 of the always-on cluster aon4 clamps the wait with iso_n.

set wait_clamped [new_net band_late_wait_clamped]
connect spare_aon4_and2 A $leg
connect spare_aon4_and2 B $iso_n
connect spare_aon4_and2 X $wait_clamped

# REGISTER LOGIC
# aon5's reg_clk flops are IRQ_STATUS[5] (dff0) and IRQ_ENABLE[5] (dff1).

set status_5 [pin_net spare_aon5_dff0 Q]
set enable_5 [pin_net spare_aon5_dff1 Q]

# set = wait & core valid; status next = set | status & !(clear write & wdata[5])
set band_late_set [new_net band_late_set]
connect spare_aon5_and2 A $wait_clamped
connect spare_aon5_and2 B $core_valid
connect spare_aon5_and2 X $band_late_set

set keep_n [new_net band_late_clear_n]
connect spare_aon4_nand2 A $clear_write
connect spare_aon4_nand2 B $write_data_5
connect spare_aon4_nand2 Y $keep_n

set status_next_n [new_net band_late_status_next_n]
connect spare_aon4_aoi21 A1 $status_5
connect spare_aon4_aoi21 A2 $keep_n
connect spare_aon4_aoi21 B1 $band_late_set
connect spare_aon4_aoi21 Y $status_next_n

set status_next [new_net band_late_status_next]
connect spare_aon4_inv0 A $status_next_n
connect spare_aon4_inv0 Y $status_next
connect spare_aon5_dff0 D $status_next

# enable next = write ? wdata[5] : enable
set enable_next [new_net band_late_enable_next]
connect spare_aon5_mux2 S $enable_write_n
connect spare_aon5_mux2 A0 $write_data_5
connect spare_aon5_mux2 A1 $enable_5
connect spare_aon5_mux2 X $enable_next
connect spare_aon5_dff1 D $enable_next

# reg_irq next = old | status & enable
set irq_next_n [new_net band_late_irq_next_n]
connect spare_aon5_aoi21 A1 $status_5
connect spare_aon5_aoi21 A2 $enable_5
connect spare_aon5_aoi21 B1 $irq_next_old
connect spare_aon5_aoi21 Y $irq_next_n

set irq_next [new_net band_late_irq_next]
connect spare_aon5_inv0 A $irq_next_n
connect spare_aon5_inv0 Y $irq_next
connect {u_aon.u_regs.reg_irq$_DFF_PN0_} D $irq_next

# read-data bit 5 next = read accept ? old | status & decode 0x010 | enable & decode 0x014 : old
set status_read_n [new_net band_late_status_read_n]
connect spare_aon5_nand2 A $decode_status
connect spare_aon5_nand2 B $status_5
connect spare_aon5_nand2 Y $status_read_n

set enable_read_n [new_net band_late_enable_read_n]
connect spare_aon4_nand3 A $decode_enable
connect spare_aon4_nand3 B $enable_5
connect spare_aon4_nand3 Y $enable_read_n

# The OR of the old value with both reads is one NAND3 of their complements. aon5's OR2 is left unused,
# since the clock wire over its output pin leaves the router no way in.
set read_5_old_n [new_net band_late_read_5_old_n]
connect spare_aon5_inv1 A $read_5_old
connect spare_aon5_inv1 Y $read_5_old_n

set read_5_any [new_net band_late_read_5_any]
connect spare_aon5_nand3 A $status_read_n
connect spare_aon5_nand3 B $enable_read_n
connect spare_aon5_nand3 C $read_5_old_n
connect spare_aon5_nand3 Y $read_5_any

set read_5_next [new_net band_late_read_5_next]
connect spare_aon4_mux2 S $read_accept
connect spare_aon4_mux2 A0 $read_5_old
connect spare_aon4_mux2 A1 $read_5_any
connect spare_aon4_mux2 X $read_5_next
connect {u_aon.u_regs.reg_rdata[5]$_DFFE_PN0P_} D $read_5_next

# read-data bit 8 next = old | read accept & decode 0x000 (ID version 3)
set decode_id_n [new_net band_late_decode_id_n]
connect spare_aon4_inv1 A $decode_id
connect spare_aon4_inv1 Y $decode_id_n

set id_read [new_net band_late_id_read]
connect spare_aon4_nor2 A $read_accept_n
connect spare_aon4_nor2 B $decode_id_n
connect spare_aon4_nor2 Y $id_read

set read_8_next [new_net band_late_read_8_next]
connect spare_aon4_or2 A $read_8_old
connect spare_aon4_or2 B $id_read
connect spare_aon4_or2 X $read_8_next
connect {u_aon.u_regs.reg_rdata[8]$_DFFE_PN0P_} D $read_8_next

# WIRES OF THE CHANGED NETS
# Every net that lost a pin loses its wire, ties included.

set listing [open $reports.changed_nets.txt w]
set kept 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $lost_pins $name]} {
        odb::dbWire_destroy $wire
    } elseif {$wire ne "NULL"} {
        incr kept
    }
    puts $listing $name
}
close $listing
puts "band_late: [dict size $changed_nets] nets changed, $kept of them keep their wire and gain branches"

# The spares used, pin by pin, for the spare check and the spare table
set listing [open $reports.used_spares.tsv w]
puts $listing "spare\tpin\tnet"
foreach row [lsort -index 0 $used_pins] {
    puts $listing [join $row \t]
}
close $listing
