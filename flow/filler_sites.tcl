# PLACEMENT ON FILLER SITES
# A new cell takes the nearest run of fillers, in its own domain's rows, that starts at a filler and
# is wide enough. The fillers it covers go, and the rest of the run's last filler is filled again.
# No other cell moves.

proc index_fillers {prefix} {
    set ::fill_prefix $prefix
    set ::fill_masters {}
    foreach width {8 4 2 1} {
        dict set ::fill_masters $width [$::db findMaster sg13g2_fill_$width]
    }
    set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    set ::fill_rows {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend ::fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
        }
    }
    dict for {y fillers} $::fill_rows {
        dict set ::fill_rows $y [lsort -integer -index 0 $fillers]
    }
    set ::row_ys [lsort -integer [dict keys $::fill_rows]]
    set ::refilled 0
}

proc fill_span {x y width orient aon} {
    set sites [expr {$width / $::site_width}]
    set fillers {}
    foreach size {8 4 2 1} {
        while {$sites >= $size} {
            set master [dict get $::fill_masters $size]
            set filler [odb::dbInst_create $::block $master $::fill_prefix$::refilled]
            incr ::refilled
            $filler setOrient $orient
            $filler setLocation $x $y
            $filler setPlacementStatus PLACED
            if {$aon} {
                [$::block findGroup PD_AON] addInst $filler
            }
            lappend fillers [list $x [$master getWidth] $filler]
            incr x [$master getWidth]
            incr sites -$size
        }
    }
    return $fillers
}

proc place_on_fillers {inst} {
    lassign [$inst getLocation] tx ty
    set width [[$inst getMaster] getWidth]
    set aon [is_aon $inst]
    set best {}
    foreach radius {20000 60000 200000} {
        foreach y $::row_ys {
            if {abs($y - $ty) > $radius} {
                continue
            }
            set fillers [dict get $::fill_rows $y]
            set count [llength $fillers]
            for {set first 0} {$first < $count} {incr first} {
                lassign [lindex $fillers $first] x0 w0 f0
                if {[is_aon $f0] != $aon} {
                    continue
                }
                set cost [expr {abs($x0 - $tx) + abs($y - $ty)}]
                if {$best ne "" && $cost >= [lindex $best 0]} {
                    continue
                }
                set end [expr {$x0 + $w0}]
                set last $first
                while {$end - $x0 < $width && $last + 1 < $count} {
                    lassign [lindex $fillers [expr {$last + 1}]] x1 w1 f1
                    if {$x1 != $end || [is_aon $f1] != $aon} {
                        break
                    }
                    incr last
                    set end [expr {$x1 + $w1}]
                }
                if {$end - $x0 >= $width} {
                    set best [list $cost $y $first $last]
                }
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "polarity: no filler run for [plain_name $inst]"
    }
    lassign $best cost y first last
    set fillers [dict get $::fill_rows $y]
    lassign [lindex $fillers $first] x0 w0 f0
    lassign [lindex $fillers $last] xl wl fl
    set orient [$f0 getOrient]
    foreach item [lrange $fillers $first $last] {
        set filler [lindex $item 2]
        lappend ::removed [list [plain_name $filler] "filler whose site a new cell takes"]
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    set rest [expr {$xl + $wl - $x0 - $width}]
    set refill [fill_span [expr {$x0 + $width}] $y $rest $orient $aon]
    dict set ::fill_rows $y [concat [lrange $fillers 0 [expr {$first - 1}]] $refill [lrange $fillers [expr {$last + 1}] end]]
    return [expr {$cost / double($::dbu)}]
}
