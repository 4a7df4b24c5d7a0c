# CLAMP WITHOUT ISO_N
# As aon_and2_clamp, with A on the cluster's tie-high net in place of the enable. The AND2 then
# passes the switched Q into always-on logic unclamped, which the domain check must report.

proc edit_case {} {
    set register [wire_spare_clamp [tie_net aon0 tiehi0]]
    return [expect_fail [list \
        "domains: 0 spare AND2 cells on always-on rows clamp with iso_n" \
        "domains:   spare_aon0_and2/B is driven by switched [plain_name $register]" \
        "domains: FAIL always-on inputs and output ports free of switched drivers, 1 of"]]
}
