proc stop {message} {
    puts "spare_case: FAIL $message"
    exit 1
}

foreach name {CASE_INPUT CASE_SCRIPT CASE_OUTPUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
foreach name {CASE_INPUT CASE_SCRIPT} {
    if {![file readable $::env($name)]} {
        stop "cannot read $::env($name)"
    }
}

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stop "the layout has no $name"
    }
    $inst setDoNotTouch 0
    return $inst
}

proc spare_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        stop "the layout has no net $name"
    }
    $net setDoNotTouch 0
    return $net
}

# The spares, their tie nets and the reset tree are held, so the hold is lifted first.
proc reconnect {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    puts "spare_case: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$net getName]"
}

source $::env(CASE_SCRIPT)
write_def $::env(CASE_OUTPUT)
puts "spare_case: PASS"
