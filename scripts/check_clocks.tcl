set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set modes {func standby shift}
set corners {slow fast}

proc stop {message} {
    puts "clocks: FAIL $message"
    puts "check_clocks: FAIL"
    exit 1
}

foreach name {CHECK_DEF CHECK_OUTPUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
if {![file readable $::env(CHECK_DEF)]} {
    stop "cannot read $::env(CHECK_DEF)"
}
set spef_files 0
foreach corner $corners {
    set name CHECK_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && ![file readable $::env($name)]} {
        stop "cannot read $::env($name)"
    }
    incr spef_files [info exists ::env($name)]
}
if {$spef_files != 0 && $spef_files != [llength $corners] && ![info exists ::env(CLOCK_MODE)]} {
    stop "CHECK_SPEF_SLOW and CHECK_SPEF_FAST go together"
}

# SCENES
# A session holds one mode, since the timer keeps one set of clocks, and one corner, so that every
# slew and arrival read below is that corner's. Up to four sessions run at once, each in a fresh
# run of the same program with CLOCK_MODE and CLOCK_CORNER set.

proc copy_output {channel log scene} {
    puts -nonewline $log [read $channel]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set ::scene_status($scene) [catch {close $channel} message]
    if {$::scene_status($scene)} {
        puts $log "the session ended with: $message"
    }
    close $log
    incr ::running -1
}

if {![info exists ::env(CLOCK_MODE)]} {
    file mkdir $::env(CHECK_OUTPUT)
    set running 0
    set scenes {}
    foreach mode $modes {
        foreach corner $corners {
            while {$running >= 4} {
                vwait running
            }
            set log [file join $::env(CHECK_OUTPUT) clocks_${mode}_$corner.log]
            set ::env(CLOCK_MODE) $mode
            set ::env(CLOCK_CORNER) $corner
            set channel [open "|[info nameofexecutable] -no_splash -threads 1 -exit $script 2>@1" r]
            unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)
            fconfigure $channel -blocking 0
            fileevent $channel readable [list copy_output $channel [open $log w] $mode,$corner]
            lappend scenes $mode $corner $log
            incr running
        }
    }
    while {$running > 0} {
        vwait running
    }

    set failed 0
    foreach {mode corner log} $scenes {
        set lines [split [read [set file [open $log]]] \n]
        close $file
        set verdict [lsearch -inline -glob $lines "check_clocks $mode $corner: *"]
        foreach line $lines {
            if {[string match "clocks: *" $line]} {
                puts "$mode $corner: [string range $line 8 end]"
            }
        }
        if {$scene_status($mode,$corner) != 0 || ![string match "*: PASS" $verdict]} {
            puts "$mode $corner: FAIL, see $log"
            incr failed
        }
    }
    if {$failed} {
        puts "check_clocks: FAIL in $failed of [expr {[llength $scenes] / 3}] scenes"
        exit 1
    }
    puts "check_clocks: PASS"
    exit 0
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
cd $root

# LAYOUT AND LIBRARIES
# The cells' views are the flow platform's copy, which sign-off reads. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $srams {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$corner eq "slow"} {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $srams {
        read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
} else {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $srams {
        read_liberty $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# Clock-path slew limits are taken as the SDC sets them. A limit on a clock without -data_path
# covers its clock paths too.

set slew_limit [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    set objects [lindex [lsearch -all -inline -not -glob $args -*] 1]
    if {"-data_path" ni $flags || "-clock_path" in $flags} {
        foreach clock [get_clocks -quiet $objects] {
            set name [get_property $clock name]
            if {![dict exists $::slew_limit $name] || $value < [dict get $::slew_limit $name]} {
                dict set ::slew_limit $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints"}]
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]

set spef_name CHECK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_name)]} {
    read_spef $::env($spef_name)
    puts "clocks: parasitics from $::env($spef_name)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "clocks: parasitics estimated from placement"
}

# TREES
# A tree is walked from its root net through every cell that is not a register, down to the register
# clock pins. The clock gate of the switched domain ends the always-on clk tree and roots the
# switched one. Any clock gate further down is walked through like a buffer.

proc is_gate {inst} {
    return [string match *lgcp* [get_property $inst ref_name]]
}

proc walk_tree {tree net} {
    global tree_pins tree_sinks tree_cells tree_gates tree_data
    set pending [list [list $net 0]]
    set visited [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock]} {
                dict lappend tree_sinks $tree [list $pin $depth]
                dict lappend tree_pins $tree $pin
            } elseif {$tree eq "aon_clk" && [is_gate $inst]} {
                dict lappend tree_gates $tree $inst
                dict lappend tree_pins $tree $pin
            } elseif {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]]} {
                dict lappend tree_data $tree $pin
            } else {
                if {[is_gate $inst]} {
                    dict lappend tree_gates $tree $inst
                }
                dict lappend tree_cells $tree $inst
                dict lappend tree_pins $tree $pin
                foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    dict lappend tree_pins $tree $output
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} {
                        lappend pending [list $next [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
}

set tree_pins [dict create]
set tree_sinks [dict create]
set tree_cells [dict create]
set tree_gates [dict create]
set tree_data [dict create]
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "port $name drives no net"
    }
    return [get_nets [[$bterm getNet] getName]]
}

walk_tree aon_clk [port_net clk]
walk_tree reg_clk [port_net reg_clk]
if {![dict exists $tree_gates aon_clk] || [llength [dict get $tree_gates aon_clk]] != 1} {
    stop "the clk tree does not end in exactly one clock gate"
}
set gate [lindex [dict get $tree_gates aon_clk] 0]
set gate_output [get_pins -of_objects $gate -filter "direction == output"]
dict lappend tree_pins switched_clk $gate_output
walk_tree switched_clk [get_nets -of_objects $gate_output]
puts "clocks: switched clk tree rooted at [get_full_name $gate_output]"

set failures 0
proc fail {message} {
    puts "clocks: FAIL $message"
    incr ::failures
}

# Every register must hang on one of the three trees.
set on_trees [dict create [get_full_name [get_pins -of_objects $gate -filter "is_clock == 1"]] 1]
dict for {tree sinks} $tree_sinks {
    foreach sink $sinks {
        dict set on_trees [get_full_name [lindex $sink 0]] 1
    }
}
set stray {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $on_trees [get_full_name $pin]]} {
        lappend stray [get_full_name $pin]
    }
}
if {[llength $stray]} {
    fail "[llength $stray] register clock pins are on none of the trees, such as [lindex $stray 0]"
} else {
    puts "clocks: all [dict size $on_trees] register clock pins are on the trees"
}

foreach {tree clock} {aon_clk clk switched_clk clk reg_clk reg_clk} {
    if {![dict exists $tree_sinks $tree]} {
        fail "$tree tree reaches no register"
        continue
    }
    set sinks [dict get $tree_sinks $tree]
    set cells [expr {[dict exists $tree_cells $tree] ? [llength [lsort -unique [dict get $tree_cells $tree]]] : 0}]
    set levels [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set gates [expr {$tree ne "aon_clk" && [dict exists $tree_gates $tree] ? [llength [lsort -unique [dict get $tree_gates $tree]]] : 0}]
    puts "clocks: $tree tree has [llength $sinks] registers and $cells cells ($gates clock gates), [lindex $levels 0] to [lindex $levels end] levels deep"
    if {[dict exists $tree_data $tree]} {
        puts "clocks: $tree tree also reaches [llength [dict get $tree_data $tree]] data pins, such as [get_full_name [lindex [dict get $tree_data $tree] 0]]"
    }

    # Without a tree the registers hang on the root net itself.
    set bare [lsearch -all -inline -index 1 -integer $sinks 0]
    if {[llength $bare]} {
        fail "$tree tree: [llength $bare] registers on the root net, such as [get_full_name [lindex $bare 0 0]]; no tree is built"
    }

    # In standby the gate is held off, so the switched tree carries no clock.
    set unclocked 0
    foreach sink $sinks {
        if {[llength [get_property [lindex $sink 0] clocks]] == 0} {
            incr unclocked
        }
    }
    if {$unclocked == [llength $sinks] && $tree eq "switched_clk" && $mode eq "standby"} {
        puts "clocks: $tree tree is stopped in $mode"
        continue
    }
    if {$unclocked} {
        fail "$tree tree: $unclocked registers carry no clock in $mode"
        continue
    }

    # Insertion delay and skew

    set arrivals {}
    foreach sink $sinks {
        lappend arrivals [list [get_property [lindex $sink 0] arrival_max_rise] [lindex $sink 0]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + [lindex $arrival 0]}]
    }
    lassign [lindex $arrivals 0] earliest early_pin
    lassign [lindex $arrivals end] latest late_pin
    puts [format "clocks: %s insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns (%s to %s)" \
        $tree $earliest [expr {$sum / [llength $arrivals]}] $latest [expr {$latest - $earliest}] \
        [get_full_name $early_pin] [get_full_name $late_pin]]
    if {$tree eq "aon_clk"} {
        puts [format "clocks: aon_clk arrival at the clock gate %.3f ns" [get_property [get_pins -of_objects $gate -filter "is_clock == 1"] arrival_max_rise]]
    }

    # Slew

    set worst 0.0
    set worst_pin ""
    set over {}
    set limit [expr {[dict exists $slew_limit $clock] ? [dict get $slew_limit $clock] : ""}]
    foreach pin [lsort -unique [dict get $tree_pins $tree]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    set pins [llength [lsort -unique [dict get $tree_pins $tree]]]
    if {$limit eq ""} {
        puts [format "clocks: %s slew at most %.3f ns on %d pins (%s), no clock-path limit in %s" \
            $tree $worst $pins [get_full_name $worst_pin] $mode]
        continue
    }
    puts [format "clocks: %s slew at most %.3f ns on %d pins (%s), limit %.3f ns" \
        $tree $worst $pins [get_full_name $worst_pin] $limit]
    foreach pin [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
        puts [format "clocks:   %.3f ns at %s" {*}$pin]
    }
    if {[llength $over]} {
        fail "$tree: [llength $over] pins over the $limit ns clock-path slew limit"
    }
}

# CROSSINGS
# The clock arrivals of each launching and capturing pair between reg_clk and clk may differ by at
# most the bound that the specification derives from the crossing paths' setup and hold margins
# (Epidote-RIP specification, Clock trees).
set crossing_bound 0.30

# Where reg_clk and clk meet, each pair of a launching and a capturing register is found through the
# logic cone between them, forward from the reg_clk registers and back from their data inputs. The
# timer's path ends are not used, because reading their start points aborted the session on a placed
# database. The clock gate counts as a capturing register on the clk side.

proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    if {[get_property $pin is_register_clock]} {
        return $pin
    }
    set inst [get_cells -of_objects $pin]
    if {[is_gate $inst]} {
        return [get_pins -of_objects $inst -filter "is_clock == 1"]
    }
    return [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] 0]
}

set clk_side [dict create]
foreach tree {aon_clk switched_clk} {
    foreach sink [dict get $tree_sinks $tree] {
        dict set clk_side [get_full_name [lindex $sink 0]] $tree
    }
}
dict set clk_side [get_full_name [get_pins -of_objects $gate -filter "is_clock == 1"]] aon_clk

set pairs(reg_clk,clk) {}
set pairs(clk,reg_clk) {}
foreach sink [dict get $tree_sinks reg_clk] {
    set register_clock [lindex $sink 0]
    set register [get_cells -of_objects $register_clock]
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    set inputs [get_pins -of_objects $register -filter "direction == input && is_clock == 0"]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        set capture [clock_pin $end]
        if {$capture ne "" && [dict exists $clk_side [get_full_name $capture]]} {
            lappend pairs(reg_clk,clk) [list $register_clock $capture]
        }
    }
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set launch [clock_pin $start]
        if {$launch ne "" && [dict exists $clk_side [get_full_name $launch]]} {
            lappend pairs(clk,reg_clk) [list $launch $register_clock]
        }
    }
}

foreach {from to} {reg_clk clk clk reg_clk} {
    set measured {}
    set launches [dict create]
    set captures [dict create]
    foreach pair [lsort -unique $pairs($from,$to)] {
        lassign $pair launch capture
        set launch_time [get_property $launch arrival_max_rise]
        set capture_time [get_property $capture arrival_max_rise]
        # A register whose clock is stopped has an infinite arrival.
        if {!(abs($launch_time) < 1e6 && abs($capture_time) < 1e6)} {
            continue
        }
        dict set launches [get_full_name $launch] $launch_time
        dict set captures [get_full_name $capture] $capture_time
        lappend measured [list [expr {$capture_time - $launch_time}] $launch_time $capture_time \
            [get_full_name $launch] [get_full_name $capture]]
    }
    if {[llength $measured] == 0} {
        puts "clocks: no register pairs from $from to $to in $mode"
        continue
    }
    set measured [lsort -real -index 0 $measured]
    set launch_times [lsort -real [dict values $launches]]
    set capture_times [lsort -real [dict values $captures]]
    puts [format "clocks: %s to %s, %d pairs of %d launching and %d capturing registers" \
        $from $to [llength $measured] [dict size $launches] [dict size $captures]]
    puts [format "clocks:   launch arrivals %.3f to %.3f ns, capture arrivals %.3f to %.3f ns" \
        [lindex $launch_times 0] [lindex $launch_times end] [lindex $capture_times 0] [lindex $capture_times end]]
    set extremes [list [lindex $measured 0]]
    if {[llength $measured] > 1} {
        lappend extremes [lindex $measured end]
    }
    foreach pair $extremes {
        puts [format "clocks:   capture minus launch %.3f ns, %s (%.3f) to %s (%.3f)" \
            [lindex $pair 0] [lindex $pair 3] [lindex $pair 1] [lindex $pair 4] [lindex $pair 2]]
    }
    # The switched domain's clock gate stands at the root of the clk tree by design, so its enable
    # from the reg_clk sequencer is held to its own setup check and not to the bound.
    set over {}
    foreach pair $measured {
        set ends [lmap name [lrange $pair 3 4] {get_property [get_cells -of_objects [get_pins $name]] ref_name}]
        if {[lsearch -glob $ends *lgcp*] < 0 && abs([lindex $pair 0]) > $crossing_bound} {
            lappend over $pair
        }
    }
    if {[llength $over]} {
        fail [format "%s to %s: %d pairs differ by more than %.3f ns, the worst by %.3f ns" $from $to \
            [llength $over] $crossing_bound [tcl::mathfunc::max {*}[lmap pair $over {expr {abs([lindex $pair 0])}}]]]
    } else {
        puts [format "clocks:   every pair of registers within %.3f ns" $crossing_bound]
    }
}

if {$failures} {
    puts "check_clocks $mode $corner: FAIL, $failures faults"
    exit 1
}
puts "check_clocks $mode $corner: PASS"
