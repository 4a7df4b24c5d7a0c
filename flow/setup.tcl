set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# LEFS

set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    lappend cell_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

# CORNERS
# The derates stand in the SDC, so that every stage and sign-off read the same ones. A session that writes
# a timing view loads its own corner alone (FLOW_CORNERS), because a model written with several corners
# loaded mixes them.

set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners

# Cell and SRAM views of each corner. The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    slow_kit {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ_kit  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast_kit {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Sign-off times the cells with the copy of their views that the flow platform carries, which is an
# older release than the kit's and reads up to 0.135 ns apart on one path. Every stage reads the same
# copy. The SRAM views are the kit's, which sign-off reads too. The corners slow_kit, typ_kit and
# fast_kit take the kit's own cell views (revision 0.1.4), which a chip flow reads. The routed repair
# mends setup at slow_kit and hold at fast_kit too, because with those views scan data paths read up
# to 0.08 ns short of hold and lane paths 0.18 ns closer to setup where sign-off passes.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib_files {}
foreach corner $corners {
    set directory [expr {[string match *_kit $corner] ? "$kit_dir/sg13g2_stdcell/lib" : $cell_lib_dir}]
    dict set cell_lib_files $corner $directory/[lindex [dict get $corner_views $corner] 0].lib
    read_liberty -corner $corner [dict get $cell_lib_files $corner]
}
foreach master $sram_masters {
    foreach corner $corners {
        read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_[lindex [dict get $corner_views $corner] 1].lib
    }
}

# CELLS

set dont_use_cells {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# RC

set rc_script flow/rc.tcl

# ROUTING LAYERS
# Signals route on Metal2 to Metal5 and reach the cells' pins on Metal1. TopMetal1 and TopMetal2 carry
# only the grid.

set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Global routing holds back these shares of each layer. Metal2 is the most crowded, at the cells' pins.
# With 0.65 on Metal2 and 0.5 on Metal3 the global router detoured round congestion that detailed
# routing did not meet, and timing on the global routes read 1.1 to 1.6 ns worse than on the routed
# layout (L26 to L28). With these shares it read 0.18 ns worse (L30).
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
