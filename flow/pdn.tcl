set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# NETS

foreach {name type} {VDD_SW POWER VDD_AON POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    set supply($name) $net
}

# SUPPLY PINS
# Each cell joins the supply of its domain by its group. The SRAMs are switched, array supply too.

set joined(VDD_SW) 0
set joined(VDD_AON) 0
set joined(VSS) 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    set power [expr {$group ne "NULL" && [$group getName] eq "PD_AON" ? "VDD_AON" : "VDD_SW"}]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER   { set net $power }
            GROUND  { set net VSS }
            default { continue }
        }
        $iterm connect $supply($net)
        $iterm setSpecial
        incr joined($net)
    }
}
puts "pdn: supply pins on VDD_SW $joined(VDD_SW), VDD_AON $joined(VDD_AON), VSS $joined(VSS)"

# DOMAINS
# The grid takes one box per region, so the channel, the box and the strip are domains of their own,
# built in that order. A domain that ends on a row edge loses the vias of that rail, so the channel
# and the box reach 0.7 um past their upper and lower edges, and each rail on a shared edge belongs
# to exactly one always-on domain.

set aon_boxes [[$block findRegion PD_AON] getBoundaries]
foreach index {0 2 1} grow_bottom {0.7 0.7 0.0} grow_top {0.7 0.7 0.0} {
    set box [lindex $aon_boxes $index]
    set name AON_$index
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - round($grow_bottom * $dbu)}] \
        [$box xMax] [expr {[$box yMax] + round($grow_top * $dbu)}]
    set_voltage_domain -name $name -region $name -power VDD_AON -ground VSS
    set domain_x($name) [expr {[$box xMin] / double($dbu)}]
}
set_voltage_domain -power VDD_SW -ground VSS

# SWITCHED GRID
# Metal1 rails, Metal4 straps that lift them, Metal5 straps along the rows and TopMetal1 straps across
# them. VDD and VSS alternate on every layer. Metal1 and Metal5 run in parallel, so the narrow Metal4
# straps are what joins them.

set strap_pitch 65.6
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch $strap_pitch -offset 16.4
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ALWAYS-ON GRID
# The same layers, with TopMetal1 in the slots that the switched straps leave: VDD_AON every 32.8 um
# from the core edge, so that even the 40 um strip holds one, and VSS in line with the switched VSS
# straps, which the joints below continue.

foreach name {AON_0 AON_2 AON_1} {
    set spine_offset [expr {fmod($x0 - $domain_x($name) + 10 * $strap_pitch, 32.8)}]
    set ground_offset [expr {fmod($x0 + 49.2 - $domain_x($name) + 10 * $strap_pitch, $strap_pitch)}]
    define_pdn_grid -name $name -voltage_domains $name -starts_with POWER
    add_pdn_stripe -grid $name -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid $name -layer Metal4 -width 1.2 -pitch 40.32 -offset 10.08
    add_pdn_stripe -grid $name -layer Metal5 -width 4.0 -pitch 40.32 -offset 10.08
    add_pdn_stripe -grid $name -layer TopMetal1 -width 6.0 -pitch 32.8 -offset $spine_offset -nets VDD_AON
    add_pdn_stripe -grid $name -layer TopMetal1 -width 10.0 -pitch $strap_pitch -offset $ground_offset -nets VSS
    add_pdn_connect -grid $name -layers {Metal1 Metal4}
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4: VDD! over the lower part, VDDARRAY! over the upper
# part and VSS! over the whole height. Metal5 straps every 20 um cross all three.

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The grid's own regions go once it stands, so that later stages and checks see one region, the fence.
foreach name {AON_0 AON_2 AON_1} {
    odb::dbRegion_destroy [$block findRegion $name]
}

# JOINTS
# The switched grid stops at the edges of the always-on areas. Its TopMetal1 straps are bridged
# across the channel, which joins the two switched halves and, in line with the channel's VSS
# straps, the two grounds. A VDD_AON and a VSS spine run up the strip from the channel into the box,
# on top of the always-on straps in line with them, since the areas' own straps stop at their edges.

set top_layer [$tech findLayer TopMetal1]
set tap_layer [$tech findLayer TopMetal2]
set channel [lindex $aon_boxes 0]
set strip [lindex $aon_boxes 1]
set box [lindex $aon_boxes 2]

proc add_shape {net layer x0 y0 x1 y1} {
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
    return [list $x0 $y0 $x1 $y1]
}

proc layer_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

# The straps end at their last via, up to one Metal5 pitch short of the channel.
set reach [expr {45 * $dbu}]
set bridges 0
foreach name {VDD_SW VSS} {
    set straps [layer_boxes $supply($name) $top_layer]
    foreach lower $straps {
        lassign $lower lx0 ly0 lx1 ly1
        if {$ly1 > [$channel yMin] || [$channel yMin] - $ly1 > $reach} {
            continue
        }
        foreach upper $straps {
            lassign $upper ux0 uy0 ux1 uy1
            if {$ux0 == $lx0 && $ux1 == $lx1 && $uy0 >= [$channel yMax] && $uy0 - [$channel yMax] <= $reach} {
                add_shape $supply($name) $top_layer $lx0 [expr {$ly1 - 2 * $dbu}] $lx1 [expr {$uy0 + 2 * $dbu}]
                incr bridges
                break
            }
        }
    }
}

# Each spine continues the strip's own strap of its net, so it keeps the spacing that the grid gave
# those straps.
proc strip_strap {net layer strip} {
    foreach shape [layer_boxes $net $layer] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx0 >= [$strip xMin] && $sx1 <= [$strip xMax] && $sy0 < [$strip yMax] && $sy1 > [$strip yMin]} {
            return [list $sx0 $sx1]
        }
    }
    error "pdn: no [$net getName] strap on [$layer getName] in the strip"
}

set spines {}
foreach name {VSS VDD_AON} {
    lassign [strip_strap $supply($name) $top_layer $strip] spine_x0 spine_x1
    lappend spines $name [add_shape $supply($name) $top_layer $spine_x0 [expr {[$channel yMin] + 10 * $dbu}] $spine_x1 [$box yMax]]
}
puts "pdn: $bridges switched straps bridged across the channel, two spines up the strip"

# TAPS
# Ten supply taps on TopMetal2 are the block's supply pins, each with a VSS tap 10 um above it:
# VDD_AON at the west end, the middle and the east end of the channel and in the box, VDD_SW three
# over each switched half. A tap spans three TopMetal1 straps of its net. Taps are 10 um wide, over
# the 5 um of the kit's wide-metal rule, so they keep 10 um apart.

set tap_length [expr {3 * $strap_pitch}]
set tap_width 10.0
set tap_gap 10.0
set channel_y [expr {([$channel yMin] + [$channel yMax]) / 2.0 / $dbu}]
set north_y [expr {([$channel yMax] / double($dbu) + $y1) / 2}]
set south_y [expr {($y0 + [$channel yMin] / double($dbu)) / 2}]
set width [expr {$x1 - $x0}]
set taps [list \
    VDD_AON [expr {$x0 + $tap_length}] $channel_y \
    VDD_AON [expr {$x0 + $width / 2}] $channel_y \
    VDD_AON [expr {$x1 - $tap_length}] $channel_y \
    VDD_AON [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $tap_width}]]
foreach fraction {0.1667 0.5 0.8333} {
    lappend taps VDD_SW [expr {$x0 + $fraction * $width}] $north_y
    lappend taps VDD_SW [expr {$x0 + $fraction * $width}] $south_y
}

foreach name {VDD_SW VDD_AON VSS} {
    set bterm [odb::dbBTerm_create $supply($name) $name]
    $bterm setSigType [$supply($name) getSigType]
    $bterm setIoType INOUT
    set port($name) $bterm
}

set tap_shapes {}
foreach {net_name x y} $taps {
    foreach name [list $net_name VSS] offset [list 0 [expr {$tap_width + $tap_gap}]] {
        set tap_x0 [expr {round(($x - $tap_length / 2) * $dbu / 10) * 10}]
        set tap_y0 [expr {round(($y + $offset - $tap_width / 2) * $dbu / 10) * 10}]
        set tap_x1 [expr {$tap_x0 + round($tap_length * $dbu)}]
        set tap_y1 [expr {$tap_y0 + round($tap_width * $dbu)}]
        lappend tap_shapes $name [add_shape $supply($name) $tap_layer $tap_x0 $tap_y0 $tap_x1 $tap_y1]
        set pin [odb::dbBPin_create $port($name)]
        odb::dbBox_create $pin $tap_layer $tap_x0 $tap_y0 $tap_x1 $tap_y1
        $pin setPlacementStatus FIRM
        puts [format "pdn: tap %s on TopMetal2 at %.2f %.2f" $name [expr {($tap_x0 + $tap_x1) / 2.0 / $dbu}] \
            [expr {($tap_y0 + $tap_y1) / 2.0 / $dbu}]]
    }
}

# VIAS
# The spine and the taps are drawn here, so their vias are too: arrays that fill each crossing with
# the net's wires one layer down, at the cut layer's size, pitch and enclosure.

proc via_array {lower upper cut_name cut pitch enclosure columns rows} {
    set name ${cut_name}_${columns}x${rows}
    set via [$::block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set tech [[ord::get_db] getTech]
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $lower]
    $params setCutLayer [$tech findLayer $cut_name]
    $params setTopLayer [$tech findLayer $upper]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
        $params $setter $enclosure
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
    return $via
}

# A crossing that a via of the grid already serves is left alone, since two arrays on one crossing
# break the cut spacing. Centres stay on a 10 nm grid, which keeps every edge on the kit's grid.
proc drop_vias {net shapes lower upper cut_name cut pitch enclosure} {
    set tech [[ord::get_db] getTech]
    set cut_layer [$tech findLayer $cut_name]
    set existing {}
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            foreach via_box [$via getBoxes] {
                if {[$via_box getTechLayer] eq $cut_layer} {
                    set box [$sbox getBox]
                    lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    break
                }
            }
        }
    }
    set count 0
    foreach below [layer_boxes $net [$tech findLayer $lower]] {
        lassign $below bx0 by0 bx1 by1
        foreach shape $shapes {
            lassign $shape sx0 sy0 sx1 sy1
            set ox0 [expr {max($bx0, $sx0)}]
            set oy0 [expr {max($by0, $sy0)}]
            set ox1 [expr {min($bx1, $sx1)}]
            set oy1 [expr {min($by1, $sy1)}]
            set columns [expr {($ox1 - $ox0 - 2 * $enclosure - $cut) / $pitch + 1}]
            set rows [expr {($oy1 - $oy0 - 2 * $enclosure - $cut) / $pitch + 1}]
            if {$ox1 <= $ox0 || $oy1 <= $oy0 || $columns < 1 || $rows < 1} {
                continue
            }
            set taken 0
            foreach box $existing {
                lassign $box ex0 ey0 ex1 ey1
                if {$ex0 < $ox1 && $ex1 > $ox0 && $ey0 < $oy1 && $ey1 > $oy0} {
                    set taken 1
                    break
                }
            }
            if {$taken} {
                continue
            }
            set via [via_array $lower $upper $cut_name $cut $pitch $enclosure $columns $rows]
            set wire [odb::dbSWire_create $net ROUTED]
            odb::dbSBox_create $wire $via [expr {($ox0 + $ox1) / 20 * 10}] [expr {($oy0 + $oy1) / 20 * 10}] STRIPE
            lappend existing [list $ox0 $oy0 $ox1 $oy1]
            incr count
        }
    }
    return $count
}

set spine_vias 0
foreach {name shape} $spines {
    incr spine_vias [drop_vias $supply($name) [list $shape] Metal5 TopMetal1 TopVia1 420 840 420]
}
set tap_vias 0
foreach {name shape} $tap_shapes {
    incr tap_vias [drop_vias $supply($name) [list $shape] TopMetal1 TopMetal2 TopVia2 900 1960 500]
}
puts "pdn: $spine_vias spine vias, $tap_vias tap vias"

# CHECKS

foreach name {VDD_SW VDD_AON VSS} {
    check_power_grid -net $name -floorplanning
}
