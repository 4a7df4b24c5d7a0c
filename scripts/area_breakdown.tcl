proc stop {message} {
    puts "area_breakdown: FAIL $message"
    exit 1
}

foreach name {AREA_INPUT AREA_REFERENCE AREA_OUTPUT AREA_TOP} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set input $::env(AREA_INPUT)
set reference_file $::env(AREA_REFERENCE)
set output $::env(AREA_OUTPUT)
set from_netlist [expr {[file extension $input] eq ".v"}]
if {![file readable $input]} {
    stop "no readable input $input"
}
if {!$from_netlist && ![file readable $reference_file]} {
    stop "no list of synthesized cells $reference_file, which the run on the netlist writes"
}

# READ
# The flow's setup gives the LEFs and timing views. The netlist reads the same LEFs as the floorplan.

source flow/setup.tcl

if {$from_netlist} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $input
    link_design $::env(AREA_TOP)
} else {
    read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# SYNTHESIZED CELLS
# The run on the netlist writes each cell's master. A later stage is judged against that list:
# a cell of that name is synthesized logic, priced at its synthesized master, and any other
# master it now has is scan conversion or sizing.

set synthesized [dict create]
if {$from_netlist} {
    set handle [open $reference_file.new w]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        dict set synthesized [$inst getName] $master
        puts $handle "[$inst getName]\t$master"
    }
    close $handle
    file rename -force $reference_file.new $reference_file
} else {
    set handle [open $reference_file]
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split $line \t]
        if {[llength $fields] != 2} {
            stop "$reference_file:$line_number: not a cell and its master"
        }
        dict set synthesized {*}$fields
    }
    close $handle
    if {![dict size $synthesized]} {
        stop "$reference_file lists no cells"
    }
}

# Every flop of the netlist has a scan twin with the same drive (flow/scan.tcl).
proc scan_twin {master_name} {
    if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> q_only drive]} {
        return sg13g2_sdfrbp${q_only}_$drive
    }
    return $master_name
}

# CATEGORIES
# Rows in the order of the table. A row of kind "cells" counts instances at their present master,
# a row of kind "change" counts the synthesized cells that changed master and the area that added.

set rows {
    synthesized_flops       cells  "flops from synthesis"
    synthesized_clock_gates cells  "clock gates from synthesis"
    synthesized_logic       cells  "combinational logic from synthesis"
    scan_conversion         change "scan conversion of the flops"
    clock_buffers           cells  "clock tree buffers"
    clock_inverters         cells  "clock tree inverters"
    reg_clk_delay           cells  "reg_clk delay chain"
    aon_clk_delay           cells  "always-on clk delay chain"
    reset_tree              cells  "core reset tree"
    port_buffers            cells  "port buffers"
    scan_out_gates          cells  "scan output gates"
    setup_buffers           cells  "setup repair buffers"
    setup_logic             cells  "setup repair, rebuilt logic"
    sizing                  change "sizing of synthesized cells"
    electrical_buffers      cells  "slew, load and fanout buffers"
    wire_repeaters          cells  "repeaters on long wires"
    hold_buffers            cells  "hold repair buffers"
    hold_delay_cells        cells  "hold repair delay cells"
    ties                    cells  "tie cells"
    antenna_diodes          cells  "antenna diodes"
    fill                    cells  "fill"
    taps                    cells  "tap cells"
    macros                  cells  "SRAM macros"
}
foreach {key kind label} $rows {
    set count($key) 0
    set area($key) 0.0
}

proc add {key inst_area} {
    incr ::count($key)
    set ::area($key) [expr {$::area($key) + $inst_area}]
}

proc add_change {key delta} {
    if {abs($delta) > 1e-9} {
        incr ::count($key)
        set ::area($key) [expr {$::area($key) + $delta}]
    }
}

# SRAM clock copies carry the name of their macro and port (flow/cts.tcl).
proc is_sram_clock {name} {
    return [expr {[regexp {^(.*)_[AB]_clock(?:_feed)?$} $name -> macro] && [$::block findInst $macro] ne "NULL"
        && [[[$::block findInst $macro] getMaster] isBlock]}]
}

set db [ord::get_db]
set unclassified {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    set inst_area [master_area $master]

    if {[$master isBlock]} {
        add macros $inst_area
        continue
    }
    switch [$master getType] {
        CORE_SPACER      { add fill $inst_area; continue }
        CORE_WELLTAP     { add taps $inst_area; continue }
        CORE_ANTENNACELL { add antenna_diodes $inst_area; continue }
    }
    if {[string match sg13g2_tie* $master_name]} {
        add ties $inst_area
        continue
    }

    if {[dict exists $synthesized $name]} {
        set original_name [dict get $synthesized $name]
        set original [$db findMaster $original_name]
        if {$original eq "NULL"} {
            stop "no LEF master $original_name for $name"
        }
        set original_area [master_area $original]
        set expected_name $original_name
        if {[string match sg13g2_sdfrbp* $master_name] && [scan_twin $original_name] ne $original_name} {
            set expected_name [scan_twin $original_name]
        }
        set expected_area [master_area [$db findMaster $expected_name]]
        if {[string match sg13g2_*gcp* $original_name]} {
            add synthesized_clock_gates $original_area
        } elseif {[regexp {^sg13g2_s?df} $original_name]} {
            add synthesized_flops $original_area
        } else {
            add synthesized_logic $original_area
        }
        add_change scan_conversion [expr {$expected_area - $original_area}]
        if {$master_name ne $expected_name} {
            add_change sizing [expr {$inst_area - $expected_area}]
        }
        continue
    }

    set inverter [string match sg13g2_inv_* $master_name]
    if {[string match clkbuf_* $name] || [is_sram_clock $name]} {
        add [expr {$inverter ? "clock_inverters" : "clock_buffers"}] $inst_area
    } elseif {[regexp {^reg_clk_delay_\d+$} $name]} {
        add reg_clk_delay $inst_area
    } elseif {[regexp {^clk_aon_delay_\d+$} $name]} {
        add aon_clk_delay $inst_area
    } elseif {[regexp {^core_reset_tree_\d+_\d+(_feed_\d+)?$} $name]} {
        add reset_tree $inst_area
    } elseif {[regexp {^(input|output)\d+$} $name] || [regexp {^output_port_buf\d*$} $name]} {
        add port_buffers $inst_area
    } elseif {[regexp {^scan_out_gate_\d+$} $name]} {
        add scan_out_gates $inst_area
    } elseif {[regexp {^rebuffer\d+(_\d+)?$} $name]} {
        add setup_buffers $inst_area
    } elseif {[regexp {^remap\d+$} $name]} {
        add setup_logic $inst_area
    } elseif {[regexp {^(load_slew|fanout|max_cap)\d+$} $name] || [regexp {^macro_pin_buffer\d*$} $name]} {
        add electrical_buffers $inst_area
    } elseif {[regexp {^(max_length|bus_repeater|bus_branch_buffer)\d+$} $name]} {
        add wire_repeaters $inst_area
    } elseif {[regexp {^hold\d+$} $name]} {
        add [expr {[string match sg13g2_dlygate* $master_name] ? "hold_delay_cells" : "hold_buffers"}] $inst_area
    } else {
        lappend unclassified "$name $master_name"
    }
}

# UNCLASSIFIED
# A cell that fits no row stops the run, so that no area goes missing from the table.

if {[llength $unclassified]} {
    foreach cell $unclassified {
        puts "area_breakdown: unclassified $cell"
    }
    stop "[llength $unclassified] cells fit no category"
}

# TABLE

set handle [open $output.new w]
puts $handle "category\tkind\tcount\tarea_um2\tlabel"
foreach {key kind label} $rows {
    puts $handle [format "%s\t%s\t%d\t%.3f\t%s" $key $kind $count($key) $area($key) $label]
    puts [format "area_breakdown: %-38s %8d %14.3f" $label $count($key) $area($key)]
}
close $handle
file rename -force $output.new $output

set cells 0
set cell_area 0.0
foreach {key kind label} $rows {
    if {$key ni {fill taps macros}} {
        set cell_area [expr {$cell_area + $area($key)}]
        if {$kind eq "cells"} {
            incr cells $count($key)
        }
    }
}
puts [format "area_breakdown: %d standard cells without fill and taps, %.3f um2, none unclassified" $cells $cell_area]
puts "area_breakdown: PASS"
