set view $::env(READ_VIEW)
set views $::env(READ_VIEWS)
set work $::env(READ_WORK)
set design [file tail $views]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {slow typ fast}
set modes {func standby shift}

# Drivers that have a load and no parasitics in a corner's SPEF
set unannotated_limit 0

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

proc fail {message} {
    puts "read_views: FAIL $::view: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# Runs a reading command and fails on any warning or error that it prints, except warnings that match
# one of the patterns in the list ALLOWED
proc quietly {command {allowed {}}} {
    set text ""
    set failed [catch {with_output_to_variable text $command} message]
    puts -nonewline $text
    set complaints {}
    foreach complaint [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text] {
        set accepted 0
        foreach pattern $allowed {
            if {![string match {\[ERROR*} $complaint] && [regexp -- $pattern $complaint]} {
                set accepted 1
            }
        }
        if {$accepted} {
            puts "read_views: accepted: $complaint"
            continue
        }
        lappend complaints $complaint
    }
    if {$failed} {
        fail "[lindex $command 0] [lindex $command end] stopped with $message: [lindex $complaints end]"
    }
    if {[llength $complaints]} {
        fail "[lindex $command 0] [lindex $command end]: [llength $complaints] warnings, first: [lindex $complaints 0]"
    }
}

# Output pins of a Liberty file that have no timing group
proc untimed_outputs {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set depth 0
    set pin ""
    set found {}
    foreach line $lines {
        if {$pin eq "" && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
            set pin_depth $depth
            set output 0
            set timed 0
        } elseif {$pin ne ""} {
            if {[regexp {^\s*direction\s*:\s*output} $line]} {
                set output 1
            } elseif {[regexp {^\s*timing\s*\(} $line]} {
                set timed 1
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            if {$output && !$timed} {
                lappend found $pin
            }
            set pin ""
        }
    }
    return $found
}

# The kit's cell views (revision 0.1.4), or with REVISION 0.1.3 the flow platform's copy, which
# sign-off reads. The SRAM views are the kit's in both.
proc cell_libraries {corner {revision 0.1.4}} {
    set names [dict get {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    } $corner]
    set cells [dict get [list 0.1.4 $::kit_dir/sg13g2_stdcell/lib 0.1.3 $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib] $revision]
    set files [list $cells/[lindex $names 0].lib]
    foreach master $::sram_masters {
        lappend files $::kit_dir/sg13g2_sram/lib/${master}_[lindex $names 1].lib
    }
    return $files
}

# {direction range name} of each port, from the netlist's module header
proc netlist_ports {netlist} {
    set file [open [need $netlist]]
    set ports {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(wire\s|[A-Za-z_]\S*\s+\S+\s*\(\.)} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        }
    }
    close $file
    if {![llength $ports]} {
        fail "no ports in $netlist"
    }
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction range name
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend bits $name\[$bit\]
            }
        } else {
            lappend bits $name
        }
    }
    return $bits
}

# Worst slack of a path group, or of all groups, from the end-point report
proc worst_slack {delay arguments} {
    with_output_to_variable text [list report_checks -path_delay $delay -format end -group_path_count 1 {*}$arguments]
    set worst ""
    foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {![string is double -strict $worst]} {
        fail "no $delay slack from report_checks $arguments"
    }
    return $worst
}

switch $view {

    lef {
        # ABSTRACT
        # Read over the kit's technology, as the chip reads it. Every port of the netlist is a pin, and
        # each supply pin has shapes on the top metal that no blockage of its layer covers.

        read_lef [need $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef]
        quietly [list read_lef [need $views.lef]]
        set tech [[ord::get_db] getTech]
        set master ""
        foreach library [[ord::get_db] getLibs] {
            if {[$library findMaster $design] ne "NULL"} {
                set master [$library findMaster $design]
            }
        }
        if {$master eq ""} {
            fail "no macro $design in $views.lef"
        }
        if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
            fail "$design is of class [$master getType], [$master getWidth] by [$master getHeight]"
        }

        set top_layer ""
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING"} {
                set top_layer $layer
            }
        }
        set blockages {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $top_layer} {
                lappend blockages $box
            }
        }

        set expected [port_bits [netlist_ports $views.v]]
        set pins {}
        set supplies {}
        set supply_shapes 0
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set shapes 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    incr shapes
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        continue
                    }
                    if {[$box getTechLayer] ne $top_layer} {
                        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                    }
                    foreach blockage $blockages {
                        if {[$blockage xMin] < [$box xMax] && [$blockage xMax] > [$box xMin] &&
                            [$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
                            fail "a blockage on [$top_layer getName] covers supply pin $name"
                        }
                    }
                    incr supply_shapes
                }
            }
            if {!$shapes} {
                fail "pin $name has no shape"
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set supplies $name [$mterm getSigType]
            } else {
                lappend pins $name
            }
        }
        if {[lsort $pins] ne [lsort $expected]} {
            fail "[llength $pins] signal pins against [llength $expected] ports of the netlist"
        }
        if {[lsort [dict keys $supplies]] ne {VDD_AON VDD_SW VSS}} {
            fail "supply pins [dict keys $supplies], not VDD_AON VDD_SW VSS"
        }
        puts [format "read_views: %s %.2f by %.2f um, %d signal pins, supplies %s with %d shapes on %s" \
            $design [expr {[$master getWidth] / double([$tech getDbUnitsPerMicron])}] \
            [expr {[$master getHeight] / double([$tech getDbUnitsPerMicron])}] [llength $pins] \
            [dict keys $supplies] $supply_shapes [$top_layer getName]]
    }

    model {
        # TIMING MODEL
        # A top of the block's own ports holds the model of one corner and is timed with the functional
        # constraints. Their port budgets count from registers inside the block, which a model does not
        # have, so the reference pins are dropped and the budgets count from the clock ports. Slack here
        # therefore differs from the block's own by about the clock insertion delay.

        set corner $::env(READ_CORNER)
        set revision $::env(READ_REVISION)
        set library $design\_${corner}_[string map {. p} $revision]
        read_liberty [need [lindex [cell_libraries $corner] 0]]

        # The switched chains' scan outputs are constant with test_mode at 0, so the model has no arc
        # to them. Any other output without one fails.
        set constant [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format {scan_out[%d]} $bit}]
        set untimed [untimed_outputs [need $views\_${corner}_$revision.lib]]
        if {[lsort $untimed] ne [lsort $constant]} {
            fail "outputs without a timing group in the $corner model: $untimed"
        }
        puts "read_views: [llength $untimed] outputs without a timing group, scan_out\[15:0\], constant with test_mode at 0"
        quietly [list read_liberty $views\_${corner}_$revision.lib] [list {STA-9716\].* pin scan_out\[([0-9]|1[0-5])\] of}]
        if {[get_lib_cells -quiet $library/$design] eq ""} {
            fail "no cell $design in library $library"
        }

        set ports [netlist_ports $views.v]
        set wrapper $work/$design\_top_$corner.v
        set file [open $wrapper w]
        puts $file "module $design\_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
        foreach port $ports {
            puts $file "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
        }
        puts $file "  $design u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        if {![link_design -no_black_boxes $design\_top]} {
            fail "the top does not link against the model"
        }

        set file [open [need $views\_func.sdc]]
        set constraints [read $file]
        close $file
        set references [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $constraints {} constraints]
        regsub -all -line {^current_design .*$} $constraints {} constraints
        set top_constraints $work/$design\_top_$corner.sdc
        set file [open $top_constraints w]
        puts -nonewline $file $constraints
        close $file
        quietly [list read_sdc $top_constraints]

        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        if {$clocks ne {clk reg_clk}} {
            fail "clocks $clocks, not clk reg_clk"
        }
        foreach clock $clocks {
            if {![sta::is_clock [get_pins u_block/$clock]]} {
                fail "$clock does not reach the model's pin u_block/$clock"
            }
            set setup [worst_slack max [list -path_group $clock]]
            set hold [worst_slack min [list -path_group $clock]]
            puts "read_views: $corner model, $clock: setup slack $setup ns, hold slack $hold ns ($references reference pins dropped)"
        }
        report_checks -path_delay max -group_path_count 1
    }

    netlist {
        # NETLIST, PARASITICS AND CONSTRAINTS
        # One corner a session: with several corners loaded, clock latencies mixed them and a slow path
        # read the fast corner's clock. The netlist is linked against that corner's cell and SRAM
        # Liberty alone, each mode's SDC is read into a mode of its own, and each mode is timed as a scene.

        set corners [list $::env(READ_CORNER)]
        set revision [expr {[info exists ::env(READ_REVISION)] ? $::env(READ_REVISION) : "0.1.4"}]
        foreach library [cell_libraries [lindex $corners 0] $revision] {
            read_liberty [need $library]
        }
        read_verilog [need $views.v]
        if {![link_design -no_black_boxes $design]} {
            fail "$views.v does not link against the kit's Liberty"
        }

        foreach mode $modes {
            set file [open [need $views\_$mode.sdc]]
            set constraints [read $file]
            close $file
            if {[regexp -line {^\s*source\s.*$} $constraints line]} {
                fail "$views\_$mode.sdc sources another file: $line"
            }
            quietly [list read_sdc -mode $mode $views\_$mode.sdc]
        }
        foreach corner $corners {
            quietly [list read_spef -name $corner [need $views\_$corner.spef]]
        }
        foreach mode $modes {
            foreach corner $corners {
                define_scene $mode\_$corner -mode $mode -liberty [cell_libraries $corner $revision] -spef $corner
            }
        }

        foreach corner $corners {
            set_scene func_$corner
            with_output_to_variable text {report_parasitic_annotation -report_unannotated}
            set loaded {}
            set dangling 0
            foreach line [split $text \n] {
                set name [string trim $line]
                if {$name eq "" || [string match {Found *} $name]} {
                    continue
                }
                set net [get_nets -quiet -of_objects [get_pins $name]]
                set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                                   + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
                if {$loads} {
                    lappend loaded $name
                } else {
                    incr dangling
                }
            }
            puts "read_views: $corner SPEF leaves [llength $loaded] drivers with loads and $dangling without loads unannotated"
            if {[llength $loaded] > $unannotated_limit} {
                fail "$corner SPEF: [llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
            }
        }

        foreach mode $modes {
            set_mode $mode
            set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
            if {$clocks ne {clk reg_clk}} {
                fail "mode $mode has clocks $clocks, not clk reg_clk"
            }
            foreach corner $corners {
                set setup [worst_slack max [list -scenes $mode\_$corner]]
                set hold [worst_slack min [list -scenes $mode\_$corner]]
                puts "read_views: $mode at $corner with cell views $revision: setup slack $setup ns, hold slack $hold ns"
            }
        }

        # RST_N HOLD IN SHIFT
        # The chip is asked for no more than rst_n's port budget, so its paths into both reset
        # synchronizers' first stages must hold in shift mode on the netlist as handed off.
        set_mode shift
        foreach corner $corners {
            set first_stages [get_pins -quiet {u_aon.u_clk_reset_sync.stage_first*/D u_aon.u_core_reset_sync.stage_first*/D}]
            if {[llength $first_stages] != 2} {
                fail "[llength $first_stages] reset synchronizer first stages found, not 2"
            }
            foreach pin $first_stages {
                set path [find_timing_paths -from [get_ports rst_n] -through $pin -path_delay min -scenes shift_$corner]
                if {[llength $path] == 0} {
                    fail "no hold path from rst_n to [get_full_name $pin] in shift at $corner"
                }
                set slack [get_property [lindex $path 0] slack]
                puts [format "read_views: rst_n to %s in shift at %s with cell views %s: hold slack %.3f ns" \
                    [get_full_name $pin] $corner $revision $slack]
                if {$slack < 0} {
                    fail "rst_n misses hold into [get_full_name $pin] in shift at $corner by [expr {-$slack}] ns"
                }
            }
        }
    }

    power {
        # POWER INTENT
        # The netlist with supplies is linked over the kit's LEF and Liberty, then the UPF is loaded onto
        # it. Every name in the UPF must be an object of the netlist, and every cell's supply pins must be
        # on its domain's supplies.

        read_lef [need $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef]
        read_lef [need $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
        foreach master $sram_masters {
            read_lef [need $kit_dir/sg13g2_sram/lef/$master.lef]
        }
        foreach library [cell_libraries slow] {
            read_liberty [need $library]
        }
        read_verilog [need $views\_pg.v]
        link_design $design
        set block [ord::get_db_block]

        set cells {}
        foreach inst [$block getInsts] {
            dict set cells [[$inst getMaster] getName] 1
        }
        foreach cell [dict keys $cells] {
            if {[get_lib_cells -quiet */$cell] eq ""} {
                fail "cell $cell of the netlist is in no Liberty file"
            }
        }

        set file [open [need $views.upf]]
        set intent [read $file]
        close $file
        quietly [list read_upf -file $views.upf]

        foreach {line name} [regexp -all -inline -line {^create_supply_port (\S+)} $intent] {
            set port [$block findBTerm $name]
            if {$port eq "NULL"} {
                fail "supply port $name is no port of the netlist"
            }
        }

        set names {}
        foreach inst [$block getInsts] {
            dict set names [string map {\\ {}} [$inst getName]] $inst
        }
        set switched {}
        foreach domain [$block getPowerDomains] {
            set domain_name [$domain getName]
            foreach element [$domain getElements] {
                if {$element eq "."} {
                    continue
                }
                if {![dict exists $names $element]} {
                    fail "domain $domain_name names $element, which the netlist does not have"
                }
                if {$domain_name eq "PD_SW"} {
                    dict set switched $element 1
                }
            }
        }
        if {![dict size $switched]} {
            fail "PD_SW has no instances"
        }

        set isolations 0
        foreach isolation [$block getIsolations] {
            set signal [$isolation getIsolationSignal]
            if {[$block findNet [string map {[ \\[ ] \\]} $signal]] eq "NULL"} {
                fail "isolation [$isolation getName] is enabled by $signal, which the netlist does not have"
            }
            incr isolations
        }
        foreach {line cells} [regexp -all -inline -line -- {-lib_cells \{([^\}]*)\}} $intent] {
            foreach cell $cells {
                if {[get_lib_cells -quiet */$cell] eq ""} {
                    fail "isolation cell $cell is in no library"
                }
            }
        }

        set misplaced 0
        dict for {name inst} $names {
            set power [expr {[dict exists $switched $name] ? "VDD_SW" : "VDD_AON"}]
            foreach iterm [$inst getITerms] {
                switch [[$iterm getMTerm] getSigType] {
                    POWER   { set supply $power }
                    GROUND  { set supply VSS }
                    default { continue }
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne $supply} {
                    if {!$misplaced} {
                        set example "$name/[[$iterm getMTerm] getName]"
                    }
                    incr misplaced
                }
            }
        }
        if {$misplaced} {
            fail "$misplaced supply pins are not on their domain's supply, such as $example"
        }
        puts "read_views: UPF on the netlist, [dict size $switched] of [dict size $names] instances switched, $isolations isolation strategy"
    }

    default {
        fail "no view $view"
    }
}

puts "read_views: PASS"
