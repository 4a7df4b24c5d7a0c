include = "signoff/epidote_rip.limits.toml"
patience = 3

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

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_aon.u_clk_reset_sync.stage_first", "u_aon.u_core_reset_sync.stage_first"]
modes = ["func", "standby"]
reason = "rst_n is asynchronous at the port and enters only the first stages of the two clk reset synchronizers, which release it on a clock edge"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_araddr[0]", "reg_araddr[1]", "reg_awaddr[0]", "reg_awaddr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
         "reg_wstrb[1]", "reg_wstrb[2]", "reg_wstrb[3]"]
reason = "every writable register field lies in bits 7:0, so the upper three byte lanes of a write are not stored"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"


# POWER
# Power and drop are taken over the workload's peak phase, a band streamed while every lane builds the
# next band, whose edges the testbench prints.

[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
