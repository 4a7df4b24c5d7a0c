# SWITCHED SPARE DRIVING AN ALWAYS-ON PIN
# The buffer of the switched cluster nearest to aon0 drives D of aon0's flop dff0 in place of its tie.
# The domain check must report the crossing.

proc edit_case {} {
    set flop [find_inst spare_aon0_dff0]
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_sw\d+_buf$} [plain_name $inst]]} {
            set length [distance $flop $inst]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $inst]
            }
        }
    }
    if {$best eq ""} {
        error "domain_cases: the layout has no switched spare buffers"
    }
    set buffer [lindex $best 1]
    set net [new_net [plain_name $buffer]_case_net]
    connect_pin [$buffer findITerm X] $net
    connect_pin [$flop findITerm D] $net
    puts [format "domain_cases: %s drives spare_aon0_dff0/D from %.1f um away" [plain_name $buffer] \
        [expr {[lindex $best 0] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return [expect_fail [list \
        "domains:   spare_aon0_dff0/D is driven by switched [plain_name $buffer]" \
        "domains: FAIL always-on inputs and output ports free of switched drivers, 1 of"]]
}
