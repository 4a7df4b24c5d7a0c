include = "signoff/epidote_rip.limits.toml"
patience = 3
design = "design.json"

# reg_clk is clk divided by two at the source, with aligned rising edges.
related_clocks = [["clk", "reg_clk"]]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PLATFORM
# The layout is made with the kit's LEFs in $PDK_ROOT. Their technology LEF names its top via rules
# viaTop1Array and viaTop2Array, and holds the TopMetal2 spacing of wide lines.

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# FILES

[files]
synth = "build/epidote_rip/1_synth.v"
def = "build/epidote_rip/6_final.def"
gds = "build/epidote_rip/6_final.gds"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# DECKS
# The extra rules run on one core and take over an hour on this die; the release run keeps them.

[decks]
extra_rules = false
