# ROUTE OF THE CHANGED NETS
# A session of its own from the DEF of the change. Every other net is made special, with its wires and
# vias as special shapes, so that the router can neither move nor reroute it. Only the changed nets are
# then routed: the new nets and those that lost a pin whole, those that only gained a pin by branches
# from their kept wire. Antennas are cured by metal bridges alone, with no cell added.
# The routed nets are written to a DEF of their own for the splice into the DEF of the change.

source flow/setup.tcl
source tools/metal_change.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

set changed [dict create]
set listing [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $listing]] \n] {
    dict set changed $name 1
}
close $listing

# HELD NETS

set held {}
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "band_late: [llength $held] nets held with $shapes shapes, [dict size $changed] nets to route"

# ROUTE

# The changed nets keep to Metal1 to Metal4. The design's layers still reach Metal5, since the router
# routes anew a net whose kept wire lies above its top layer, and four nets that only gain a branch
# have wire on Metal5.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set route_nets {}
foreach name [dict keys $changed] {
    lappend route_nets [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
}
if {[llength [concat {*}$route_nets]] != [dict size $changed]} {
    error "band_late: [llength [concat {*}$route_nets]] of [dict size $changed] changed nets found by name"
}
set_net_routing -layers Metal1-Metal4 [concat {*}$route_nets]
global_route -guide_file $reports.guide -verbose
detailed_route -output_drc $reports.drc.rpt -verbose 1 {*}$metal_change_route_options
check_antennas -report_file $reports.antenna.rpt

# ROUTED NETS
# The held nets lose their special shapes again, since the DEF writer cannot write some of them as
# special wiring, and only the routed nets are taken from this DEF.

foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}


set output [open $::env(ROUTE_OUTPUT) w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "band_late: $name has no wire after routing"
    }
    puts $output $name
}
close $output
write_def $::env(ROUTE_OUTPUT).def
