# ALWAYS-ON AND2 AS A CLAMP
# The AND2 of cluster aon0 takes the enable net of the nearest clamp of the netlist on A and the
# nearest switched register's Q on B, and drives D of the cluster's flop dff0. It is a clamp, so the
# domain check must pass.

proc edit_case {} {
    set enable [nearest_clamp_enable [spare_clamp]]
    set register [wire_spare_clamp [$enable getNet]]
    puts "domain_cases: spare_aon0_and2 clamps [plain_name $register]/Q with [[$enable getNet] getName],\
        the enable of [plain_name [$enable getInst]]"
    return [expect_pass [list "domains: 1 spare AND2 cells on always-on rows clamp with iso_n"]]
}
