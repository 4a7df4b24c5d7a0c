# UNUSED ALWAYS-ON CLUSTERS
# The layout as built, unedited. It must hold the six always-on clusters aon0 to aon5, complete, in
# group PD_AON and unused: gate outputs open, every gate input and flop D on a tie net of its own
# cluster, and tie nets that reach no other cell. The domain check must then pass.

set ::spare_roles {dff0 dff1 inv0 inv1 buf nand2 nor2 and2 or2 xor2 xnor2 mux2 aoi21 oai21 nand3 dly
    tielo0 tielo1 tiehi0 tiehi1}

proc unused_faults {cluster} {
    set faults {}
    foreach role $::spare_roles {
        set inst [[ord::get_db_block] findInst spare_${cluster}_$role]
        if {$inst eq "NULL"} {
            lappend faults "spare_${cluster}_$role is missing"
            continue
        }
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getName] ne "PD_AON"} {
            lappend faults "spare_${cluster}_$role is not in group PD_AON"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[string match tie* $role]} {
                if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_${role}_net"} {
                    lappend faults "spare_${cluster}_$role/$pin is not on its tie net"
                    continue
                }
                foreach load [$net getITerms] {
                    if {![string match spare_${cluster}_* [plain_name [$load getInst]]]} {
                        lappend faults "tie net [$net getName] reaches [plain_name [$load getInst]]"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend faults "tie net [$net getName] reaches a port"
                }
            } elseif {[$iterm isOutputSignal]} {
                # A flop's Q stands in its scan chain.
                if {[string match dff* $role] || $net eq "NULL"} {
                    continue
                }
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                    lappend faults "spare_${cluster}_$role/$pin drives [$net getName]"
                }
            } elseif {![string match dff* $role] || $pin eq "D"} {
                if {$net eq "NULL" || ![string match spare_${cluster}_tie*_net [$net getName]]} {
                    lappend faults "spare_${cluster}_$role/$pin is not on a tie net of its cluster"
                }
            }
        }
    }
    return $faults
}

proc edit_case {} {
    set faults {}
    foreach cluster {aon0 aon1 aon2 aon3 aon4 aon5} {
        set faults [concat $faults [unused_faults $cluster]]
    }
    if {[llength $faults]} {
        error "domain_cases: the always-on clusters are not all present and unused: [join [lrange $faults 0 4] {; }]"
    }

    # The check's count of spares by area must agree with the groups that the flow gave them.
    set spares 0
    set aon 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [plain_name $inst]]} {
            continue
        }
        incr spares
        if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_AON"} {
            incr aon
        }
    }
    puts "domain_cases: 6 always-on clusters present and unused; $spares spares, $aon of them in PD_AON"
    return [expect_pass [list \
        "domains: $spares spare cells of the domain of the rows they stand in, $aon always-on and [expr {$spares - $aon}] switched" \
        "domains: 0 spare AND2 cells on always-on rows clamp with iso_n"]]
}
