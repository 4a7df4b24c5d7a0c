# WIRES OF THE ROUTED NETS
# The database of the change takes the wiring of the changed nets from the DEF of the route session,
# statement by statement, as the DEF reader would. That wiring is each net's whole, the kept wire of a
# net that gained a branch included, so it replaces what the net had. The DEF that this stage writes must
# equal the spliced DEF, which make compares.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set wanted [dict create]
set listing [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $listing]] \n] {
    dict set wanted $name 1
}
close $listing

# ENTRIES
# Each net's wiring statements, from '+ ROUTED' to the end of its entry, as one list of words

set routed [dict create]
set source [open $::env(ROUTE_OUTPUT).def]
set in_nets 0
set name ""
while {[gets $source line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
        continue
    }
    if {!$in_nets} {
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    set words [regexp -all -inline {\S+} $line]
    if {$name eq "" && [lindex $words 0] eq "-"} {
        set name [string map {\\ {}} [lindex $words 1]]
        set statements {}
        set wiring 0
    }
    foreach word $words {
        if {$word eq "+"} {
            set plus 1
            continue
        }
        if {[info exists plus] && $word eq "ROUTED"} {
            set wiring 1
        } elseif {[info exists plus] && $wiring} {
            error "band_late: $name has wiring option $word"
        }
        unset -nocomplain plus
        if {$wiring && $word ne "ROUTED" && $word ne ";"} {
            lappend statements $word
        }
    }
    if {[string index [string trimright $line] end] eq ";"} {
        if {[dict exists $wanted $name]} {
            dict set routed $name $statements
        }
        set name ""
    }
}
close $source
if {[dict size $routed] != [dict size $wanted]} {
    error "band_late: [dict size $routed] of [dict size $wanted] nets found routed"
}

# ENCODE

set encoder [odb::dbWireEncoder]
dict for {name statements} $routed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set index 0
    set count [llength $statements]
    set x 0
    set y 0
    while {$index < $count} {
        set word [lindex $statements $index]
        if {$index == 0 || $word eq "NEW"} {
            if {$word eq "NEW"} {
                incr index
            }
            set layer [$tech findLayer [lindex $statements $index]]
            if {$layer eq "NULL"} {
                error "band_late: $name names no layer at [lindex $statements $index]"
            }
            $encoder newPath $layer ROUTED
            incr index
        } elseif {$word eq "("} {
            set close [lsearch -start $index $statements ")"]
            set point [lrange $statements [expr {$index + 1}] [expr {$close - 1}]]
            if {[lindex $point 0] ne "*"} {
                set x [lindex $point 0]
            }
            if {[lindex $point 1] ne "*"} {
                set y [lindex $point 1]
            }
            if {[llength $point] == 3} {
                $encoder addPoint $x $y [lindex $point 2] 0
            } else {
                $encoder addPoint $x $y
            }
            set index [expr {$close + 1}]
        } elseif {$word eq "RECT"} {
            lassign [lrange $statements [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
            incr index 7
        } else {
            set via [$tech findVia $word]
            if {$via eq "NULL"} {
                error "band_late: $name names no via $word"
            }
            $encoder addTechVia $via
            incr index
        }
    }
    $encoder end
}
puts "band_late: wires of [dict size $routed] nets loaded"
