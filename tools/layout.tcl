# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. Unbounded it left
# 0.94 ns between the registers of clk. The bound keeps the three trees at one insertion target.
set cts_options {-max_skew 0.15}

# HOLD REPAIR
# laypnr's hold repair also pads every end that meets the margin narrowly. In the repair of the
# routed layout L24 that put 3,721 hold buffers on 3 failing ends. Only ends under the margin are
# repaired.
set hold_repair_options {-hold_missed_only}

# ESTIMATES
# Without extraction rules laypnr estimates wires from the per-layer values alone, which read a long
# signal net of L24 at 0.083 pF where sign-off's extraction gave 0.150 pF (nominal). With sign-off's
# rules file read after the per-layer values, its estimates forecast that extraction (0.130 pF).
proc forecast_extraction {} {
    set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}
