set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# READ

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOW_INPUT)

# VIEW
# The grid below TopMetal1 and all signal wires are hidden, so that the macros, the cells, the
# domain regions, the straps and the taps stay readable at the size of a page.

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Signal" false}
lappend options -display_option {"Nets/Clock" false}
lappend options -display_option {"Misc/Instances/Names" false}
lappend options -display_option {"Misc/Regions" true}

save_image -resolution 2.5 {*}$options $::env(FLOW_PICTURE)
