# CORE RESET TREE
# The synchronized core reset clears the resettable flops of the switched domain, all over the die,
# from the synchronizer in the north-east box. Repair alone strings its loads into long buffer
# chains, so the tree is built here from the placed loads: groups of at most eight nearby pins, the
# Liberty fanout limit, and the groups' buffers grouped the same way, level by level, up to one
# root. Each buffer stands at the corner of its group nearest the source, so that every path from
# the source runs straight toward its load and no branch doubles back.

proc reset_source {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[regexp {u_core_reset_sync[./]u_bypass$} [string map {\\ {}} [$inst getName]]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    error "reset tree: no core reset synchronizer"
}

# Buffers that placement or an earlier tree left on the net go, so that the tree starts from the
# bare loads.
proc strip_buffers {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    return [llength $buffers]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {x y item} entries into groups of at most size entries and at most span across (half
# perimeter of the bounding box), cutting the longer side at a count that keeps the groups full.
proc split_groups {entries size span} {
    set count [llength $entries]
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $entries]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $entries]
    set cut [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
    return [concat [split_groups [lrange $sorted 0 $cut-1] $size $span] [split_groups [lrange $sorted $cut end] $size $span]]
}

# A load farther than length from its driver gets a chain of repeaters along the way, horizontal leg
# first, so that no wire of the tree is longer than that.
proc add_repeaters {iterm master length prefix} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set net [$iterm getNet]
    lassign [pin_location [$net getFirstOutput]] x0 y0
    lassign [pin_location $iterm] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($distance / ($length * $dbu))) - 1}]
    set repeaters {}
    for {set step $count} {$step >= 1} {incr step -1} {
        set along [expr {$distance * $step / ($count + 1.0)}]
        set leg [expr {abs($x1 - $x0)}]
        if {$along <= $leg} {
            set x [expr {round($x0 + ($x1 > $x0 ? $along : -$along))}]
            set y $y0
        } else {
            set x $x1
            set y [expr {round($y0 + ($y1 > $y0 ? $along - $leg : $leg - $along))}]
        }
        set name ${prefix}_$step
        set repeater [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $output
        [$repeater findITerm X] connect $output
        [$repeater findITerm A] connect $net
        $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $repeater setPlacementStatus PLACED
        lappend repeaters $repeater
        set iterm [$repeater findITerm A]
    }
    return $repeaters
}

# Each level has its own cell and group span in microns. The last level repeats up to the root.
proc build_reset_tree {fanout levels repeater_name length} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set source [reset_source]
    set removed [strip_buffers $source]
    lassign [pin_location [$source getFirstOutput]] source_x source_y

    set entries {}
    set kept 0
    foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL" && [$group getName] eq "PD_AON"} {
            incr kept
            continue
        }
        lappend entries [concat [pin_location $iterm] $iterm]
    }
    set loads [llength $entries]

    set level 0
    set total 0
    set buffers {}
    while {$level == 0 || [llength $entries] > 1} {
        lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] master_name span
        set master [[ord::get_db] findMaster $master_name]
        set next {}
        set index 0
        foreach group [split_groups $entries $fanout [expr {round($span * $dbu)}]] {
            set xs [lmap entry $group {lindex $entry 0}]
            set ys [lmap entry $group {lindex $entry 1}]
            set x [expr {min(max($source_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
            set y [expr {min(max($source_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
            set name core_reset_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $source
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            lappend buffers $buffer
            incr index
        }
        incr total $index
        puts "reset tree: level $level, $index buffers of $master_name"
        set entries $next
        incr level
    }
    set repeater [[ord::get_db] findMaster $repeater_name]
    set repeaters {}
    foreach buffer $buffers {
        lappend repeaters {*}[add_repeaters [$buffer findITerm A] $repeater $length [$buffer getName]_feed]
    }
    foreach inst [concat $buffers $repeaters] {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    puts "reset tree: $loads switched loads under $total buffers in $level levels and [llength $repeaters] repeaters,\
        $kept always-on loads on the source, $removed old buffers removed"
    return [concat $buffers $repeaters]
}

# Insertion is the arrival of the reset at the switched loads, from the clock edge at the
# synchronizer. The walk passes the tree and every buffer, inverter or delay cell that repair put
# on it.
proc report_reset_tree {} {
    set loads {}
    set pending [list [reset_source]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set group [$inst getGroup]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && ![string match u_* $name]} {
                lappend pending [[$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] getNet]
            } elseif {$group eq "NULL" || [$group getName] ne "PD_AON"} {
                lappend loads $name/[[$iterm getMTerm] getName]
            }
        }
    }
    set pins [get_pins $loads]
    set arrivals [lmap pin $pins {expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}}]
    set recovery [lmap pin $pins {get_property $pin slack_max}]
    set removal [lmap pin $pins {get_property $pin slack_min}]
    return [format "reset tree: %d switched loads, arrival %.3f to %.3f ns, recovery slack %.3f ns, removal slack %.3f ns" \
        [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$recovery] [tcl::mathfunc::min {*}$removal]]
}
