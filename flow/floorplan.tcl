set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Instance names keep the escapes of the netlist, such as u_core.u_lane\[3\].u_merge.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc find_macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# AREA BY UNIT

set area(aon) 0.0
set area(bus) 0.0
set area(lanes) 0.0
set area(expander) 0.0
set area(core) 0.0
set area(macros) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [plain_name $inst]
    if {[$master isBlock]} {
        set area(macros) [expr {$area(macros) + $size}]
    } elseif {![regexp {^u_core[./]} $name]} {
        set area(aon) [expr {$area(aon) + $size}]
        if {[regexp {^u_aon[./]u_bus_pipe[./]} $name]} {
            set area(bus) [expr {$area(bus) + $size}]
        }
    } elseif {[regexp {lane\[\d+\]} $name]} {
        set area(lanes) [expr {$area(lanes) + $size}]
    } elseif {[regexp {^u_core[./]u_expander[./]} $name]} {
        set area(expander) [expr {$area(expander) + $size}]
    } else {
        set area(core) [expr {$area(core) + $size}]
    }
}
set cell_area [expr {$area(aon) + $area(lanes) + $area(expander) + $area(core)}]
puts [format "floorplan: cells %.0f um2 (lanes %.0f, expander %.0f, other switched %.0f, always-on %.0f), macros %.0f um2" \
    $cell_area $area(lanes) $area(expander) $area(core) $area(aon) $area(macros)]

# CORE AND DIE
# The outline is the one fixed at the RTL freeze of release 2.0: the frozen netlist's 2.073 mm2 of
# cells and 1.962 mm2 of macros at 63%, three wide by two high, in whole row pairs and sites. It
# needs no margin for a ring, because the grid is fed by taps on TopMetal2 inside the core. The
# outline that this netlist would give is printed beside it. The core is 12 sites wider than that
# outline's 3,107.52 um, because at that width the strip's edges fell between two VSS straps of
# TopMetal1 and the strip had none to carry its spine.

set utilization 0.63
set core_width 3113.28
set core_height 2071.44
set netlist_height [snap_up [expr {sqrt(($cell_area + $area(macros)) / $utilization / 1.5)}] [expr {2 * $row_height}]]
set netlist_width [snap_up [expr {1.5 * $netlist_height}] $site_width]
puts [format "floorplan: this netlist at 63%% would give a core of %.2f x %.2f um, %.1f%% in the core used" \
    $netlist_width $netlist_height [expr {100 * ($cell_area + $area(macros)) / ($core_width * $core_height)}]]
set x0 [expr {10 * $site_width}]
set y0 $row_height
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] \
    -core_area [list $x0 $y0 $x1 $y1]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 grid, and tracks on it route faster than the layers' own pitches.

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ALWAYS-ON CHANNEL
# The neighbor bus enters and leaves on Metal3 at every second track, one bit per track pair, so the
# channel is as high as the 257 pins of one side. Its edges lie on even rows, where the rail is VSS.

set bus_pitch 0.84
set bus_in_pins {}
set bus_out_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^bus_in_data\[(\d+)\]$} $name -> bit]} {
        lappend bus_in_pins [list $bit $name]
    } elseif {[regexp {^bus_out_data\[(\d+)\]$} $name -> bit]} {
        lappend bus_out_pins [list $bit $name]
    }
}
set bus_in_pins [concat [lmap pin [lsort -integer -index 0 $bus_in_pins] {lindex $pin 1}] bus_in_valid]
set bus_out_pins [concat [lmap pin [lsort -integer -index 0 $bus_out_pins] {lindex $pin 1}] bus_out_valid]
set bus_span [expr {[llength $bus_in_pins] * $bus_pitch}]

set channel_height [snap_up [expr {$bus_span + 10.0}] [expr {2 * $row_height}]]
set channel_y0 [expr {$y0 + [snap_down [expr {($core_height - $channel_height) / 2}] [expr {2 * $row_height}]]}]
set channel_y1 [expr {$channel_y0 + $channel_height}]

# NORTH-EAST BOX AND EAST STRIP
# The box is as wide as its north pins at three Metal2 tracks each, and high enough to hold the
# register port and sequencer at half density. The strip holds the bitmap clamps.

set north_pitch 1.44
set object_pins {}
set box_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match obj_* $name]} {
        lappend object_pins $name
    } elseif {[regexp {^(reg_|pwr_|scan_|test_mode|clk|rst_n)} $name]} {
        lappend box_pins $name
    }
}
set object_pins [lsort -dictionary $object_pins]
set box_pins [lsort -dictionary $box_pins]

set box_width [snap_up [expr {max(200.0, [llength $box_pins] * $north_pitch + 20.0)}] $site_width]
set box_cells [expr {$area(aon) - $area(bus)}]
set box_height [snap_up [expr {max(40 * $row_height, $box_cells / 0.5 / $box_width)}] [expr {2 * $row_height}]]
set strip_width [snap_up 40.0 $site_width]
set object_x [expr {$x1 - $box_width - 20.0 - [llength $object_pins] * $north_pitch}]

set aon_boxes [list \
    [list $x0 $channel_y0 $x1 $channel_y1] \
    [list [expr {$x1 - $strip_width}] $channel_y1 $x1 [expr {$y1 - $box_height}]] \
    [list [expr {$x1 - $box_width}] [expr {$y1 - $box_height}] $x1 $y1]]

# MACROS

lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] buffer_width buffer_height
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] store_width store_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] table_width table_height

set buffers {}
foreach inst [find_macros RM_IHPSG13_2P_256x32*] {
    if {![regexp {lane\[(\d+)\].*u_buffer_([01])} [plain_name $inst] -> lane side]} {
        error "floorplan: span buffer [$inst getName] has no lane and buffer index"
    }
    set buffer($lane,$side) $inst
    lappend buffers $inst
}
set lanes [expr {[llength $buffers] / 2}]
set stores [find_macros RM_IHPSG13_1P_256x64*]
set tables [find_macros RM_IHPSG13_1P_256x32*]
if {$lanes == 0 || $lanes % 4 || [llength $stores] != 4 || [llength $tables] != 1} {
    error "floorplan: expected span buffers for a multiple of 4 lanes, 4 record stores and 1 band table, found [llength $buffers], [llength $stores] and [llength $tables]"
}
puts "floorplan: $lanes lanes, [llength $buffers] span buffers, [llength $stores] record stores, [llength $tables] band table"

# LANE COLUMNS
# A lane is a facing pair around its logic channel, the upper macro with pins down and the lower one
# with pins up. Each column holds four lanes, two in each half, and the pairs of a half meet back to
# back. The first column stands on the west edge and the others follow at the column pitch. The lane
# channels open east, toward the expander. The open rows east of a pair belong to its lane, up to the
# column pitch. The pitch gives the lanes the same density as the rest of the switched domain, within
# two bounds: every lane gets at least 0.26 mm2 beside its macros, and the east region keeps room for
# the record store with a channel mouth west of it in the south half, and for the band table, the
# object pins and the box in the north half.

set back_gap [expr {2 * $row_height}]
set macro_gap 40.0
set south_height [expr {$channel_y0 - $y0}]
set north_height [expr {$y1 - $channel_y1}]
set half_height [expr {min($south_height, $north_height)}]
set buffer_area [expr {$buffer_width * $buffer_height}]
set columns [expr {$lanes / 4}]

# Rows of one half, outward from the always-on channel: gap, lower macro, lane channel, upper macro,
# back-to-back gap, lower macro, lane channel, upper macro. The outer macro is flush with the core edge.
set buffer_rows [expr {int(ceil($buffer_height / $row_height - 1e-6))}]
set half_rows [expr {int(round($half_height / $row_height))}]
set channel_rows [expr {($half_rows - 4 * $buffer_rows - 4) / 2}]
set pair_height [expr {($buffer_rows + $channel_rows) * $row_height}]
set lane_height [expr {$pair_height + $buffer_height}]

set east_width [expr {max($store_width + $macro_gap, $table_width + $macro_gap + $x1 - $object_x)}]
set pitch_max [snap_down [expr {($core_width - $east_width) / $columns}] $site_width]
set pitch_min [snap_up [expr {max($buffer_width + $macro_gap, (0.26e6 + 2 * $buffer_area) / $lane_height)}] $site_width]
if {$pitch_min > $pitch_max} {
    error [format "floorplan: lanes need a column pitch of %.1f um, the core leaves %.1f" $pitch_min $pitch_max]
}

# The lanes' share of the free switched area follows their share of the switched cells.
set aon_area 0.0
foreach aon_box $aon_boxes {
    lassign $aon_box bx0 by0 bx1 by1
    set aon_area [expr {$aon_area + ($bx1 - $bx0) * ($by1 - $by0)}]
}
set switched_free [expr {$core_width * $core_height - $aon_area - $area(macros)}]
set rest_cells [expr {$area(expander) + $area(core)}]
set lane_fixed [expr {2 * $lanes * $buffer_area}]
set lane_share [expr {$switched_free * $area(lanes) / ($area(lanes) + $rest_cells)}]
set pitch [expr {($lane_share + $lane_fixed) / ($lanes * $lane_height)}]
set pitch [expr {min($pitch_max, max($pitch_min, $pitch))}]

# The pitch is a whole number of TopMetal1 strap steps, so that every column meets the straps as the
# first one does. Where a span buffer's edge ran 1.5 um into a strap, the Metal5 straps over the macro
# found too little of it for their vias.
set strap_step 32.8
set steps [expr {round($pitch / $strap_step)}]
if {$steps * $strap_step > $pitch_max} {
    incr steps -1
} elseif {$steps * $strap_step < $pitch_min} {
    incr steps
}
set pitch [expr {round($steps * $strap_step / $site_width) * $site_width}]
set lane_area [expr {$pitch * $lane_height - 2 * $buffer_area}]
puts [format "floorplan: lane column pitch %.2f um (%.2f to %.2f), %.3f mm2 beside each lane's macros, %.0f%% of it for the lane's cells" \
    $pitch $pitch_min $pitch_max [expr {$lane_area / 1e6}] [expr {100 * $area(lanes) / $lanes / $lane_area}]]

set rest_free [expr {$switched_free - $lanes * $lane_area}]
puts [format "floorplan: %.3f mm2 east of the lanes for %.3f mm2 of expander and other switched cells, %.0f%%" \
    [expr {$rest_free / 1e6}] [expr {$rest_cells / 1e6}] [expr {100 * $rest_cells / $rest_free}]]

set keepouts {}
set lanes_per_half [expr {$lanes / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set north [expr {$lane < $lanes_per_half}]
    set column [expr {($lane % $lanes_per_half) / 2}]
    set inner [expr {$lane % 2 == 0}]
    set x [expr {$x0 + $column * $pitch}]
    if {$north && $inner} {
        set lower_y [expr {$channel_y1 + $back_gap}]
        set upper_y [expr {$lower_y + $pair_height}]
        lappend keepouts [list $x $channel_y1 [expr {$x + $buffer_width}] $lower_y]
    } elseif {$north} {
        set lower_y [expr {$channel_y1 + 2 * $back_gap + $pair_height + $buffer_rows * $row_height}]
        set upper_y [expr {$y1 - $buffer_height}]
        set inner_upper_y [expr {$channel_y1 + $back_gap + $pair_height}]
        lappend keepouts [list $x [expr {$inner_upper_y + $buffer_height}] [expr {$x + $buffer_width}] $lower_y]
    } elseif {$inner} {
        set upper_y [expr {$channel_y0 - $back_gap - $buffer_rows * $row_height}]
        set lower_y [expr {$upper_y - $pair_height}]
        lappend keepouts [list $x [expr {$upper_y + $buffer_height}] [expr {$x + $buffer_width}] $channel_y0]
    } else {
        set lower_y $y0
        set upper_y [expr {$lower_y + $pair_height}]
        set inner_lower_y [expr {$channel_y0 - $back_gap - $buffer_rows * $row_height - $pair_height}]
        lappend keepouts [list $x [expr {$upper_y + $buffer_height}] [expr {$x + $buffer_width}] $inner_lower_y]
    }
    place_macro -macro_name [$buffer($lane,1) getName] -location [list $x $lower_y] -orientation MX -exact
    place_macro -macro_name [$buffer($lane,0) getName] -location [list $x $upper_y] -orientation R0 -exact
}

# RECORD STORE AND BAND TABLE
# The east region is too narrow for the store and the table side by side with the strip and the box,
# so the store moves south of the channel's east end. It stands as two facing pairs flush with the
# south edge, the intake between the upper pair and the dispatcher between the lower one. The store
# is centred between the lanes and the east edge, so that both ends of its channels are open. Flush
# with the east edge, all traffic between the two channels went round the west end, and global
# routing overflowed there by 3,442 tracks against 981 centred. The rows between the store and the
# always-on channel take the object stream's register stage on its way from the north edge. The
# band table stands flush with the north edge just west of the object pins, facing the expander.

set store_x [snap_down [expr {($x0 + $columns * $pitch + $x1 - $store_width) / 2}] $site_width]
set store_channel [expr {40 * $row_height}]
set store_y(3) $y0
set store_y(2) [expr {$y0 + [snap_up $store_height $row_height] + $store_channel}]
set store_y(1) [expr {$store_y(2) + $store_height + $back_gap}]
set store_y(0) [expr {$y0 + [snap_up [expr {$store_y(1) + $store_height - $y0}] $row_height] + $store_channel}]
if {$store_y(0) + $store_height > $channel_y0 - $macro_gap} {
    error [format "floorplan: the record store reaches %.1f um, the always-on channel starts at %.1f um" \
        [expr {$store_y(0) + $store_height}] $channel_y0]
}
foreach index {0 1 2 3} orient {R0 MX R0 MX} {
    place_macro -macro_name [[lindex $stores $index] getName] -location [list $store_x $store_y($index)] -orientation $orient -exact
}
lappend keepouts [list $store_x [expr {$store_y(2) + $store_height}] [expr {$store_x + $store_width}] $store_y(1)]

# The table's east edge stands midway between two TopMetal1 straps. Where the edge fell on a strap,
# the Metal5 strap beside the macro met it on a sliver too narrow for a via.
set table_east [expr {$x0 + [snap_down [expr {$object_x - $macro_gap - $x0}] 32.8]}]
set table_x [snap_down [expr {$table_east - $table_width}] $site_width]
place_macro -macro_name [[lindex $tables 0] getName] -location [list $table_x [expr {$y1 - $table_height}]] -orientation R0 -exact
puts [format "floorplan: record store at x = %.2f um, y = %.2f to %.2f um, band table at x = %.2f um" \
    $store_x $store_y(3) [expr {$store_y(0) + $store_height}] $table_x]

foreach inst [concat $buffers $stores $tables] {
    $inst setPlacementStatus FIRM
}

# ROWS
# Rows are cut around the macros, also a row that only ends on a macro edge, since its rail would
# reach into the macro's Metal1 blockage. Rows are split where they cross the edge of the strip or
# the box, so that no cell straddles two supplies, and the gap keeps the two rails of a row apart.

# Above and below a macro the rows keep 4 um away. The kit wants 1.8 um of P-well between N-wells on
# different supplies (NW.b1), and the SRAMs' N-wells reach their edges: 1 um broke the rule at their
# corners, and 2 um still did at the middle of three pin edges (run S3).

cut_rows -halo_width_x 4.8 -halo_width_y 4.0

set domain_gap [expr {10 * $site_width}]
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
foreach row $rows {
    set box [$row getBBox]
    set row_y [microns [$box yMin]]
    set row_x0 [microns [$box xMin]]
    set row_x1 [microns [$box xMax]]
    set edge {}
    foreach aon_box [lrange $aon_boxes 1 2] {
        lassign $aon_box bx0 by0 bx1 by1
        if {$row_y >= $by0 - 1e-3 && $row_y < $by1 - 1e-3 && $row_x0 < $bx0 && $row_x1 > $bx0} {
            set edge $bx0
        }
    }
    if {$edge eq ""} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {int(round(($edge - $domain_gap - $row_x0) / $site_width))}]
    set right_sites [expr {int(round(($row_x1 - $edge) / $site_width))}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_sw $site [to_dbu $row_x0] [to_dbu $row_y] $orient HORIZONTAL $left_sites [$site getWidth]
    }
    odb::dbRow_create $block ${name}_aon $site [to_dbu $edge] [to_dbu $row_y] $orient HORIZONTAL $right_sites [$site getWidth]
}

# KEEP-OUTS
# The gaps between macro backs, and between a back and the always-on channel, are closed to cells,
# which could reach their pins only from the ends. Their rows go too, so that no stray rail is left.

foreach keepout $keepouts {
    create_blockage -region $keepout
    lassign $keepout kx0 ky0 kx1 ky1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box yMin]] < $ky1 - 1e-3 && [microns [$box yMax]] > $ky0 + 1e-3 &&
            [microns [$box xMin]] < $kx1 && [microns [$box xMax]] > $kx0} {
            odb::dbRow_destroy $row
        }
    }
}

# POWER DOMAINS
# The always-on cells are fenced into the channel, the strip and the box. Everything of u_core is
# switched, and so is any other cell whose loads are all switched.

set aon_region [odb::dbRegion_create $block PD_AON]
$aon_region setRegionType EXCLUSIVE
foreach aon_box $aon_boxes {
    lassign $aon_box bx0 by0 bx1 by1
    odb::dbBox_create $aon_region [to_dbu $bx0] [to_dbu $by0] [to_dbu $bx1] [to_dbu $by1]
}
set aon_group [odb::dbGroup_create $aon_region PD_AON]

set aon_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    if {[regexp {^u_core[./]} $name]} {
        continue
    }
    if {![regexp {^u_aon[./]} $name]} {
        set switched_loads 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set switched_loads 0
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![regexp {^u_core[./]} [plain_name [$load getInst]]]} {
                    set switched_loads 0
                }
            }
        }
        if {$switched_loads} {
            continue
        }
    }
    $aon_group addInst $inst
    incr aon_count
}
puts "floorplan: $aon_count cells in the always-on domain"

# EXPANDER
# The expander is guided into the switched rows east of the lanes and north of the channel, between
# the lanes' channel mouths and the bitmap pins. Left free, global placement put it among the lane
# columns' north rows, 2 mm from its pins. Other cells may use the region too.

set lanes_east [expr {$x0 + $columns * $pitch}]
set expander_box [list $lanes_east $channel_y1 [expr {$x1 - $strip_width}] [expr {$y1 - $box_height}]]
set expander_region [odb::dbRegion_create $block EXPANDER]
$expander_region setRegionType INCLUSIVE
lassign $expander_box ex0 ey0 ex1 ey1
odb::dbBox_create $expander_region [to_dbu $ex0] [to_dbu $ey0] [to_dbu $ex1] [to_dbu $ey1]
set expander_group [odb::dbGroup_create $expander_region EXPANDER]
foreach inst [$block getInsts] {
    if {[regexp {^u_core[./]u_expander[./]} [plain_name $inst]]} {
        $expander_group addInst $inst
    }
}
puts [format "floorplan: %d expander cells guided into %.3f mm2 at x = %.2f to %.2f um, y = %.2f to %.2f um" \
    [llength [$expander_group getInsts]] [expr {($ex1 - $ex0) * ($ey1 - $ey0) / 1e6}] $ex0 $ex1 $ey0 $ey1]

# PINS
# bus_in and bus_out take the same tracks, so that each bit runs straight through the channel and
# on into the next head's block. The bitmap pins follow just north of bus_out.

proc place_pin_line {pins layer side start pitch} {
    set position $start
    foreach pin $pins {
        switch $side {
            west  { set location [list 0 $position] }
            east  { set location [list [microns [[$::block getDieArea] xMax]] $position] }
            north { set location [list $position [microns [[$::block getDieArea] yMax]]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

set bus_start [expr {($channel_y0 + $channel_y1 - $bus_span) / 2}]
place_pin_line $bus_in_pins Metal3 west $bus_start $bus_pitch
place_pin_line $bus_out_pins Metal3 east $bus_start $bus_pitch

set bitmap_pins {}
foreach bterm [$block getBTerms] {
    if {[string match pix_* [$bterm getName]]} {
        lappend bitmap_pins [$bterm getName]
    }
}
set bitmap_pins [lsort -dictionary $bitmap_pins]
place_pin_line $bitmap_pins Metal3 east [expr {$channel_y1 + 10.0}] $bus_pitch

set box_start [expr {$x1 - $box_width + 10.0}]
place_pin_line $box_pins Metal2 north $box_start $north_pitch
place_pin_line $object_pins Metal2 north $object_x $north_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a side: [join $unplaced]"
}

# SCAN FLOPS
# The swap comes before the grid, because replacing masters fails once the grid is built.

source flow/scan.tcl
replace_scan_flops
