source flow/setup.tcl

# Options that only the tools in use take
source tools/layout.tcl

# READ
# Tracks come with the floorplan, so the routing settings apply from the next stage on.

set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".v"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $input
    link_design epidote_rip
} else {
    read_db $input
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

source $rc_script
forecast_extraction
set_dont_use $dont_use_cells

# Once the clock trees stand, the constraints take the port budgets from the trees' mean arrival.
if {[info exists ::env(FLOW_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_TREE)]} {
    set_propagated_clock [all_clocks]
}

# STAGE

foreach script $::env(FLOW_SCRIPTS) {
    source $script
}

# SAVE

if {[info exists ::env(FLOW_OUTPUT)]} {
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
}
