# BUS WIRES
# Every routed wire of the bus, from each bus_in port to its stage flop and from each out flop to its
# bus_out port, must be under the length limit.

set limit_um 1000.0
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set nets 0
set unrouted 0
set long {}
set longest 0.0
foreach bterm [$block getBTerms] {
    if {![regexp {^bus_(in|out)_(data\[\d+\]|valid)$} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        incr nets
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            set length 0.0
        } else {
            set length [expr {[$wire getLength] / double($dbu)}]
        }
        set longest [expr {max($longest, $length)}]
        if {$length > $limit_um} {
            lappend long [format "%s %.0f um" [$net getName] $length]
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set inst [[lindex $loads 0] getInst]
            set next [$inst findITerm X]
        } else {
            set inst [[$net getFirstOutput] getInst]
            set next [$inst findITerm A]
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        set net [$next getNet]
    }
}

puts [format "check_bus_wires: %d bus nets, longest %.0f um, %d over %.0f um, %d without wires" \
    $nets $longest [llength $long] $limit_um $unrouted]
foreach line [lrange $long 0 19] {
    puts "check_bus_wires: FAIL $line"
}
if {$nets < 2 * 514 || [llength $long] || $unrouted} {
    puts "check_bus_wires: FAIL"
    exit 1
}
puts "check_bus_wires: PASS"
