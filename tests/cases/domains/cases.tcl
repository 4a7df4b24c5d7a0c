set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set here [file dirname [info script]]

foreach name {CASES_DEF CASES_OUTPUT CASES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "domain_cases: FAIL $name is not set"
        exit 1
    }
}
if {![file readable $::env(CASES_DEF)]} {
    puts "domain_cases: FAIL $::env(CASES_DEF) is not readable"
    exit 1
}

# LAYOUT

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(CASES_DEF)
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "domain_cases: the layout has no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# EDITS
# Every edit is logged so that the layout is back as read before the next case. The flow holds the
# spares and their tie nets, so the hold is lifted around each connection and put back.

set ::undo {}

proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach held_net [list $old $net] {
        if {$held_net ne "NULL" && [$held_net isDoNotTouch]} {
            $held_net setDoNotTouch 0
            lappend ::undo [list $held_net setDoNotTouch 1]
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend ::undo [list restore_pin $iterm $old]
}

proc restore_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    lappend ::undo [list odb::dbNet_destroy $net]
    return $net
}

proc undo_edits {} {
    foreach step [lreverse $::undo] {
        {*}$step
    }
    set ::undo {}
}

# SHARED PICKS
# The clamp cases use the AND2 and first flop of always-on cluster aon0, with the switched register
# and the netlist clamp nearest to that AND2.

proc spare_clamp {} {
    return [find_inst spare_aon0_and2]
}

proc nearest_switched_register {inst} {
    set best {}
    foreach candidate [[ord::get_db_block] getInsts] {
        if {![regexp {^u_core[./]} [plain_name $candidate]] || [$candidate findITerm Q] eq "NULL"} {
            continue
        }
        if {[[$candidate findITerm Q] getNet] eq "NULL"} {
            continue
        }
        set length [distance $inst $candidate]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $candidate]
        }
    }
    if {$best eq ""} {
        error "domain_cases: no switched register with Q in u_core"
    }
    return [lindex $best 1]
}

# The enable pin of the nearest netlist clamp whose other input a u_core cell drives directly
proc nearest_clamp_enable {inst} {
    set best {}
    foreach clamp [[ord::get_db_block] getInsts] {
        if {![regexp {^u_aon[./].*clamp} [plain_name $clamp]] || ![string match sg13g2_and2_* [[$clamp getMaster] getName]]} {
            continue
        }
        set enable {}
        set data 0
        foreach iterm [$clamp getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
                continue
            }
            if {[regexp {^u_core[./]} [plain_name [[[$iterm getNet] getFirstOutput] getInst]]]} {
                incr data
            } else {
                set enable $iterm
            }
        }
        if {$data != 1 || $enable eq ""} {
            continue
        }
        set length [distance $inst $clamp]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $enable]
        }
    }
    if {$best eq ""} {
        error "domain_cases: no clamp of the netlist with a data input from u_core"
    }
    return [lindex $best 1]
}

proc tie_net {cluster tie} {
    set net [[ord::get_db_block] findNet spare_${cluster}_${tie}_net]
    if {$net eq "NULL"} {
        error "domain_cases: the layout has no tie net spare_${cluster}_${tie}_net"
    }
    return $net
}

# The AND2 of aon0 as a clamp: ENABLE on pin A, the nearest switched register's Q on pin B, and
# the output on D of the cluster's flop dff0 in place of its tie. Returns the register.
proc wire_spare_clamp {enable} {
    set and2 [spare_clamp]
    set register [nearest_switched_register $and2]
    connect_pin [$and2 findITerm A] $enable
    connect_pin [$and2 findITerm B] [[$register findITerm Q] getNet]
    set output [new_net spare_aon0_and2_clamp_net]
    connect_pin [$and2 findITerm X] $output
    connect_pin [[find_inst spare_aon0_dff0] findITerm D] $output
    return $register
}

# OUTCOMES
# What the domain check must print: its exit code, its last line and lines that its log must hold,
# one to a line of the case's .expect file.

proc expect_pass {lines} {
    return [concat [list "status 0" "last check_domains: PASS"] [lmap line $lines {string cat "line " $line}]]
}

# A bad input fails the named check alone.
proc expect_fail {lines} {
    return [concat [list "status 1" "last check_domains: FAIL, 1 checks failed"] [lmap line $lines {string cat "line " $line}]]
}

# CASES
# Each case script defines edit_case, which edits the layout and returns its outcome.

file mkdir $::env(CASES_OUTPUT)
foreach case $::env(CASES) {
    set script [file join $here $case.tcl]
    if {![file readable $script]} {
        error "domain_cases: no case script $script"
    }
    source $script
    set expect [edit_case]
    write_def [file join $::env(CASES_OUTPUT) $case.def]
    set channel [open [file join $::env(CASES_OUTPUT) $case.expect] w]
    puts $channel [join $expect \n]
    close $channel
    puts "domain_cases: $case written with [llength $::undo] edits, the check must [expr {[lindex $expect 0] eq "status 0" ? "pass" : "fail"}]"
    undo_edits
    rename edit_case {}
}
puts "domain_cases: PASS, [llength $::env(CASES)] cases written to $::env(CASES_OUTPUT)"
