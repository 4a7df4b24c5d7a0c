set output $::env(VIEWS_OUTPUT)

# NET NAMES
# A net that carries a port's name without joining that port is renamed, because a netlist or SPEF reader
# would take it for the port's own net. Synthesis left the name scan_out[16] on a tie-low net.

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        $net rename net_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]
    }
}

# ABSTRACT AND NETLISTS

if {[info exists ::env(VIEWS_LAYOUT)]} {
    write_abstract_lef -bloat_occupied_layers $output.lef
    write_verilog $output.v
    write_verilog -include_pwr_gnd $output\_pg.v
}

# CONSTRAINTS
# The mode's SDC as the session read it, with the port budgets' reference pins chosen on the built tree

if {[info exists ::env(VIEWS_MODE)]} {
    write_sdc -digits 4 $output\_$::env(VIEWS_MODE).sdc
}

# PARASITICS AND TIMING MODEL
# A timing view is written from a session that has loaded its own corner alone. With both corners
# loaded, the fast model gave clk a minimum period of 6.3 ns, against 2.9 ns with the fast corner alone.

if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    set loaded [lmap scene [get_scenes] {get_name $scene}]
    if {$loaded ne [list $corner]} {
        error "the $corner timing view needs a session with only that corner loaded, not: $loaded"
    }

    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $output\_$corner.nominal.spef

    # The rules hold a single, nominal model. Each corner's SPEF is that extraction with every resistance
    # and capacitance scaled as sign-off scales it, so the file and the model below match sign-off's
    # corner, and a reader must not scale it again.
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set nominal [open $output\_$corner.nominal.spef]
    set scaled [open $output\_$corner.spef w]
    fconfigure $nominal -buffersize 4194304
    fconfigure $scaled -buffersize 4194304
    set values 0
    while {[gets $nominal line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set values [expr {[lindex [split $line] 0] in {*CAP *RES}}]
        }
        if {[string match {\*D_NET *} $line] || ($values && [string is digit -strict [string index $line 0]])} {
            set at [string last " " $line]
            set line [string range $line 0 $at][format %.6g [expr {[string range $line $at+1 end] * $scale}]]
        }
        puts $scaled $line
        if {[string match {\*VERSION *} $line]} {
            puts $scaled "// Nominal extraction with resistance and capacitance scaled by $scale for the $corner corner"
        }
    }
    close $nominal
    close $scaled
    file delete $output\_$corner.nominal.spef

    # The SDC has no driving cells, or every arc would carry the clock port's driver delay.
    read_spef -corner $corner $output\_$corner.spef
    write_timing_model -corner $corner -library_name [$block getName]_$corner $output\_$corner.lib
}
