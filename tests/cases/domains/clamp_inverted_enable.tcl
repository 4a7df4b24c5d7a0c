# CLAMP ON THE INVERTED ENABLE
# As aon_and2_clamp, with A one inverter up the enable's buffer tree, so that it takes the complement
# of the clamps' enable. Such an AND2 passes the data while the switched rail is off, so the domain
# check must report its switched input.

proc edit_case {} {
    set net [[nearest_clamp_enable [spare_clamp]] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
            error "domain_cases: no inverter up the enable net [$net getName]"
        }
        set net [[[$driver getInst] getFirstInput] getNet]
        if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
            break
        }
    }
    set register [wire_spare_clamp $net]
    puts "domain_cases: spare_aon0_and2 takes [$net getName], the input of inverter [plain_name [$driver getInst]]"
    return [expect_fail [list \
        "domains: 0 spare AND2 cells on always-on rows clamp with iso_n" \
        "domains:   spare_aon0_and2/B is driven by switched [plain_name $register]" \
        "domains: FAIL always-on inputs and output ports free of switched drivers, 1 of"]]
}
