# SPARE CELLS
# Clusters of spare cells for a later fix in the metal and via masks alone (specification, Release 3.0).
# A cluster is one fixed mix: two scan flops with reset, two inverters, a buffer, NAND2, NOR2, AND2,
# OR2, XOR2, XNOR2, MUX2, AOI21, OAI21, NAND3 and a delay cell, with two tie-low and two tie-high cells
# for their 30 input pins, at most eight pins a tie. Every spare is named spare_<cluster>_<role>.
#
# Switched clusters stand on a staggered grid over the switched rows, with a few more where open rows
# lie beyond the grid's reach. Always-on clusters stand only where always-on registers are: over the
# bus stages' stretch of the channel, on the east strip and in the north-east box, one there with its
# flops on clk and one on reg_clk. Each cluster is moved off macros, halos, blockages and held cells to
# the nearest open rows of its domain, on legal sites, and held there through every later stage. The
# sites come from the floorplan by query.
#
# Gates and ties are held from removal and resizing, and the tie nets from repair. Flops take D from a
# tie-low cell, their clock from the root net of their domain's tree (the tree builder hangs them on a
# leaf), their reset from the reset net of their domain and clock (the core reset tree, built later,
# hangs the switched ones on a leaf), and stand in the chains that stitch_scan_chains draws later.

set ::spare_mix {
    dff0  sg13g2_sdfrbpq_1
    dff1  sg13g2_sdfrbpq_1
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_1
    buf   sg13g2_buf_2
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    and2  sg13g2_and2_1
    or2   sg13g2_or2_1
    xor2  sg13g2_xor2_1
    xnor2 sg13g2_xnor2_1
    mux2  sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    nand3 sg13g2_nand3_1
    dly   sg13g2_dlygate4sd3_1
    tielo0 sg13g2_tielo
    tielo1 sg13g2_tielo
    tiehi0 sg13g2_tiehi
    tiehi1 sg13g2_tiehi
}

# Rows of a cluster, and the grid of the switched clusters: rows of clusters at this spacing across
# each half of the die beside the channel, every other row shifted by half the column spacing.
set ::spare_rows 4
set ::spare_grid_columns 8
set ::spare_grid_rows_per_half 4
# The bus stages' stretch of the channel holds this many clusters, evenly spaced.
set ::spare_channel_clusters 3

proc spare_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# {x0 y0 x1 y1} of each box of the always-on region
proc spare_aon_boxes {} {
    set boxes {}
    foreach box [[[ord::get_db_block] findRegion PD_AON] getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The open stretches of each row height, by domain: dict {domain} -> dict {y} -> {{x0 x1 orient} ...},
# with the placement blockages cut out.
proc spare_row_segments {} {
    set block [ord::get_db_block]
    set aon_boxes [spare_aon_boxes]
    set obstacles {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [$inst isFixed]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set segments [dict create aon [dict create] sw [dict create]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set domain [expr {[spare_inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {($y0 + $y1) / 2}] $aon_boxes] ? "aon" : "sw"}]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy1 <= $y0 || $oy0 >= $y1} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$ox1 <= $px0 || $ox0 >= $px1} {
                    lappend cut $piece
                    continue
                }
                if {$ox0 > $px0} {
                    lappend cut [list $px0 $ox0]
                }
                if {$ox1 < $px1} {
                    lappend cut [list $ox1 $px1]
                }
            }
            set pieces $cut
        }
        set current [expr {[dict exists $segments $domain $y0] ? [dict get $segments $domain $y0] : {}}]
        foreach piece $pieces {
            lappend current [list {*}$piece [$row getOrient]]
        }
        dict set segments $domain $y0 $current
    }
    return $segments
}

# Intervals common to two lists of {x0 x1 ...}
proc spare_intersect {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend common [list $x0 $x1]
            }
        }
    }
    return $common
}

# The cells of a cluster shared out over its rows, widest first, each to the row least filled:
# {row width {{role master} ...}} for each row.
proc spare_layout {} {
    set entries {}
    foreach {role master_name} $::spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        lappend entries [list $role $master [$master getWidth]]
    }
    set rows {}
    for {set row 0} {$row < $::spare_rows} {incr row} {
        lappend rows [list 0 {}]
    }
    foreach entry [lsort -integer -decreasing -index 2 $entries] {
        set least 0
        for {set row 1} {$row < $::spare_rows} {incr row} {
            if {[lindex $rows $row 0] < [lindex $rows $least 0]} {
                set least $row
            }
        }
        lassign [lindex $rows $least] width cells
        lset rows $least [list [expr {$width + [lindex $entry 2]}] [concat $cells [list [lrange $entry 0 1]]]]
    }
    return $rows
}

# The nearest place for a cluster WIDTH wide and ::spare_rows rows high to the point x y, in rows of
# DOMAIN, clear of the clusters placed so far: {x y cost} of its lower left corner, or {}.
proc spare_fit {segments domain x y width taken} {
    set height [[lindex [[ord::get_db_block] getRows] 0] getBBox]
    set row_height [expr {[$height yMax] - [$height yMin]}]
    set gap [spare_dbu 10]
    set best {}
    set heights [lsort -integer [dict keys [dict get $segments $domain]]]
    foreach y0 $heights {
        set free [dict get $segments $domain $y0]
        for {set row 1} {$row < $::spare_rows && [llength $free]} {incr row} {
            set next [expr {$y0 + $row * $row_height}]
            if {![dict exists $segments $domain $next]} {
                set free {}
                break
            }
            set free [spare_intersect $free [dict get $segments $domain $next]]
        }
        foreach interval $free {
            lassign $interval x0 x1
            if {$x1 - $x0 < $width} {
                continue
            }
            set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
            set cx [expr {min(max(round($x - $width / 2), $x0), $x1 - $width)}]
            set cx [expr {int(ceil($cx / double($site))) * $site}]
            if {$cx + $width > $x1} {
                continue
            }
            set y1 [expr {$y0 + $::spare_rows * $row_height}]
            set clear 1
            foreach box $taken {
                lassign $box tx0 ty0 tx1 ty1
                if {$cx < $tx1 + $gap && $cx + $width > $tx0 - $gap && $y0 < $ty1 + $gap && $y1 > $ty0 - $gap} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set cost [expr {abs($cx + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $cx $y0 $cost]
            }
        }
    }
    return $best
}

# The sites: {cluster domain clock x y} in database units.
proc spare_sites {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cx0 [$core xMin]
    set cy0 [$core yMin]
    set cx1 [$core xMax]
    set cy1 [$core yMax]
    set sites {}

    # The channel is the always-on box that spans the core; the strip is the tall one, the box the
    # other. The bus stages' stretch is the range that keep_bus_stages holds them to.
    set channel {}
    set strip {}
    set box {}
    foreach aon_box [spare_aon_boxes] {
        lassign $aon_box x0 y0 x1 y1
        if {$x1 - $x0 > ($cx1 - $cx0) / 2} {
            set channel $aon_box
        } elseif {$y1 - $y0 > $x1 - $x0} {
            set strip $aon_box
        } else {
            set box $aon_box
        }
    }
    if {$channel eq "" || $strip eq "" || $box eq ""} {
        error "spares: the always-on region has no channel, strip and box"
    }
    set third [expr {($cx1 - $cx0) / 3}]
    set stretch0 [expr {$cx0 + $third + [spare_dbu 100]}]
    set stretch1 [expr {$cx1 - $third - [spare_dbu 100]}]
    lassign $channel x0 y0 x1 y1
    for {set index 0} {$index < $::spare_channel_clusters} {incr index} {
        set x [expr {$stretch0 + ($stretch1 - $stretch0) * ($index + 0.5) / $::spare_channel_clusters}]
        lappend sites [list aon$index aon clk $x [expr {($y0 + $y1) / 2}]]
    }
    lassign $strip x0 y0 x1 y1
    lappend sites [list aon3 aon clk [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    lassign $box x0 y0 x1 y1
    lappend sites [list aon4 aon clk [expr {$x0 + ($x1 - $x0) / 4}] [expr {($y0 + $y1) / 2}]]
    lappend sites [list aon5 aon reg_clk [expr {$x0 + 3 * ($x1 - $x0) / 4}] [expr {($y0 + $y1) / 2}]]

    # Switched grid, each half of the die beside the channel on its own
    lassign $channel x0 channel_y0 x1 channel_y1
    set pitch [expr {($cx1 - $cx0) / double($::spare_grid_columns)}]
    set index 0
    set row 0
    foreach {half_y0 half_y1} [list $cy0 $channel_y0 $channel_y1 $cy1] {
        set spacing [expr {($half_y1 - $half_y0) / double($::spare_grid_rows_per_half)}]
        for {set band 0} {$band < $::spare_grid_rows_per_half} {incr band} {
            set y [expr {$half_y0 + ($band + 0.5) * $spacing}]
            if {$row % 2 == 0} {
                set xs {}
                for {set column 0} {$column < $::spare_grid_columns} {incr column} {
                    lappend xs [expr {$cx0 + ($column + 0.5) * $pitch}]
                }
            } else {
                set xs {}
                for {set column 0} {$column <= $::spare_grid_columns} {incr column} {
                    lappend xs [expr {$cx0 + $column * $pitch}]
                }
            }
            foreach x $xs {
                lappend sites [list [format sw%02d $index] sw clk [expr {round($x)}] [expr {round($y)}]]
                incr index
            }
            incr row
        }
    }
    return $sites
}

# Points of the open switched rows, every few rows and about 20 um along them: {x y} in database units
proc spare_samples {segments} {
    set step [spare_dbu 20]
    set points {}
    set index 0
    foreach y [lsort -integer [dict keys [dict get $segments sw]]] {
        if {[incr index] % 5} {
            continue
        }
        foreach segment [dict get $segments sw $y] {
            lassign $segment x0 x1
            for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

proc spare_uncovered {points centres reach} {
    set uncovered {}
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach centre $centres {
            if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $point
        }
    }
    return $uncovered
}

# The net of each domain and clock: clock root and reset.
proc spare_nets {} {
    set block [ord::get_db_block]
    set gate [$block findInst u_aon.u_core_clock_gate.u_cell]
    if {$gate eq "NULL"} {
        error "spares: no switched clock gate u_aon.u_core_clock_gate.u_cell"
    }
    set nets [dict create]
    dict set nets sw,clk,clock [[$gate findITerm GCLK] getNet]
    dict set nets aon,clk,clock [[$block findBTerm clk] getNet]
    dict set nets aon,reg_clk,clock [[$block findBTerm reg_clk] getNet]
    dict set nets sw,clk,reset [reset_source]
    set clk_sync [$block findInst u_aon.u_clk_reset_sync.u_bypass]
    if {$clk_sync eq "NULL"} {
        error "spares: no clk reset synchronizer output u_aon.u_clk_reset_sync.u_bypass"
    }
    dict set nets aon,clk,reset [[$clk_sync findITerm X] getNet]
    # The reg_clk registers' reset: the net on most of their reset pins that no tie cell drives
    set counts [dict create]
    foreach iterm [[dict get $nets aon,reg_clk,clock] getITerms] {
        set reset [[$iterm getInst] findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
            continue
        }
        set driver [[$reset getNet] getFirstOutput]
        if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            dict incr counts [[$reset getNet] getName]
        }
    }
    if {[dict size $counts] == 0} {
        error "spares: no reg_clk register has a reset"
    }
    set most [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict set nets aon,reg_clk,reset [$block findNet $most]
    return $nets
}

# Ties of a cluster: the flops' D pins first, then the other input pins in the order of the mix,
# eight to a tie-low, seven to the next, eight and seven to the two tie-highs.
set ::spare_tie_shares {tielo0 8 tielo1 7 tiehi0 8 tiehi1 7}

# Builds one cluster at the nearest room to x y, on legal sites, and holds it there (FIRM, which the
# DEF writes as FIXED). Returns the centre of the cluster.
proc spare_cluster {state_name cluster domain clock x y} {
    upvar 1 $state_name state
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set fit [spare_fit $state(segments) $domain $x $y $state(width) $state(taken)]
    if {$fit eq ""} {
        error "spares: no room for cluster $cluster near ([spare_microns $x], [spare_microns $y]) um"
    }
    lassign $fit left bottom cost
    set state(worst) [expr {max($state(worst), $cost)}]
    lappend state(taken) [list $left $bottom [expr {$left + $state(width)}] [expr {$bottom + $::spare_rows * $row_height}]]
    dict incr state(clusters) $domain

    # Cells
    set insts [dict create]
    for {set row 0} {$row < $::spare_rows} {incr row} {
        set row_y [expr {$bottom + $row * $row_height}]
        set orient R0
        foreach segment [dict get $state(segments) $domain $row_y] {
            if {[lindex $segment 0] <= $left && [lindex $segment 1] >= $left + $state(width)} {
                set orient [lindex $segment 2]
            }
        }
        set cx [expr {$left + $site_width}]
        foreach entry [lindex $state(layout) $row 1] {
            lassign $entry role master
            set name spare_${cluster}_$role
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cx $row_y
            $inst setPlacementStatus FIRM
            if {$domain eq "aon"} {
                [$block findGroup PD_AON] addInst $inst
            }
            dict set insts $role $inst
            lappend state(lines) [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [$master getName] $cluster $domain \
                [expr {[string match dff* $role] ? $clock : "-"}] [spare_microns $cx] [spare_microns $row_y]]
            set cx [expr {$cx + [$master getWidth]}]
            incr state(cells)
            set state(area) [expr {$state(area) + [$master getWidth] * [$master getHeight]}]
        }
    }

    # Ties
    set tie_nets [dict create]
    foreach {tie share} $::spare_tie_shares {
        set net [odb::dbNet_create $block spare_${cluster}_${tie}_net]
        [[dict get $insts $tie] findITerm [expr {[string match tielo* $tie] ? "L_LO" : "L_HI"}]] connect $net
        dict set tie_nets $tie $net
    }
    set pins {}
    foreach role {dff0 dff1} {
        lappend pins [[dict get $insts $role] findITerm D]
    }
    foreach {role master} $::spare_mix {
        if {[string match dff* $role] || [string match tie* $role]} {
            continue
        }
        foreach iterm [[dict get $insts $role] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
    }
    set position 0
    foreach {tie share} $::spare_tie_shares {
        foreach iterm [lrange $pins $position [expr {$position + $share - 1}]] {
            $iterm connect [dict get $tie_nets $tie]
        }
        incr position $share
    }
    if {$position != [llength $pins]} {
        error "spares: cluster $cluster has [llength $pins] tied pins, the ties take $position"
    }
    dict for {tie net} $tie_nets {
        $net setDoNotTouch 1
    }

    # Flops
    foreach role {dff0 dff1} {
        set inst [dict get $insts $role]
        [$inst findITerm CLK] connect [dict get $state(nets) $domain,$clock,clock]
        [$inst findITerm RESET_B] connect [dict get $state(nets) $domain,$clock,reset]
    }
    # Gates and ties are held; the flops stay free, since the tree builder stops on a held sink.
    dict for {role inst} $insts {
        if {![string match dff* $role]} {
            $inst setDoNotTouch 1
        }
    }
    return [list [expr {$left + $state(width) / 2}] [expr {$bottom + $::spare_rows * $row_height / 2}]]
}

# Every point of the open switched rows lies within this reach of a switched cluster's centre, which
# leaves 30 um of the 300 um rule for the distance from the centre to a flop and from a register's
# centre to its row.
set ::spare_reach_um 270

proc place_spare_clusters {report} {
    set block [ord::get_db_block]
    set state(segments) [spare_row_segments]
    set state(layout) [spare_layout]
    set width 0
    foreach row $state(layout) {
        set width [expr {max($width, [lindex $row 0])}]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set state(width) [expr {$width + 2 * $site_width}]
    set state(nets) [spare_nets]
    set state(taken) {}
    set state(lines) {}
    set state(cells) 0
    set state(area) 0
    set state(clusters) [dict create sw 0 aon 0]
    set state(worst) 0

    set centres {}
    set grid 0
    foreach site [spare_sites] {
        lassign $site cluster domain clock x y
        set centre [spare_cluster state $cluster $domain $clock $x $y]
        if {$domain eq "sw"} {
            lappend centres $centre
            incr grid
        }
    }

    # Open rows that the grid leaves beyond the reach, most often where it was moved off a macro, get
    # clusters of their own, each where it covers most of them.
    set reach [spare_dbu $::spare_reach_um]
    set uncovered [spare_uncovered [spare_samples $state(segments)] $centres $reach]
    set added 0
    while {[llength $uncovered]} {
        set best {}
        set most 0
        foreach candidate $uncovered {
            lassign $candidate cx cy
            set count 0
            foreach point $uncovered {
                if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $reach} {
                    incr count
                }
            }
            if {$count > $most} {
                set most $count
                set best $candidate
            }
        }
        set centre [spare_cluster state [format sw%02d [expr {$grid + $added}]] sw clk {*}$best]
        lappend centres $centre
        set left [spare_uncovered $uncovered [list $centre] $reach]
        if {[llength $left] == [llength $uncovered]} {
            error "spares: a cluster near ([spare_microns [lindex $best 0]], [spare_microns [lindex $best 1]]) um covers no open row left"
        }
        set uncovered $left
        if {[incr added] > 40} {
            error "spares: the grid leaves too much of the open rows beyond [spare_microns $reach] um"
        }
    }

    set channel [open $report w]
    puts $channel "# Spare cells as placed by flow/spares.tcl (generated): name, master, cluster, domain, clock of a"
    puts $channel "# flop, and the lower left corner in um. The cells are held there from the start."
    puts $channel "name\tmaster\tcluster\tdomain\tclock\tx_um\ty_um"
    puts $channel [join $state(lines) "\n"]
    close $channel
    puts [format "spares: %d switched clusters (%d on the grid, %d for open rows beyond %.0f um) and %d always-on, %d cells, %.1f um2; farthest cluster %.1f um from its site" \
        [dict get $state(clusters) sw] $grid $added $::spare_reach_um [dict get $state(clusters) aon] $state(cells) \
        [expr {$state(area) / 1e6}] [spare_microns $state(worst)]]
    return $state(cells)
}
