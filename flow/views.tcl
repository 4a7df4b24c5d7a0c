set output $::env(VIEWS_OUTPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_file {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# NET NAMES
# A net that carries a port's name without joining that port is renamed, because a netlist or SPEF reader
# would take it for the port's own net. Synthesis left the name scan_out[16] on a tie-low net.

foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        $net rename net_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]
    }
}

if {[info exists ::env(VIEWS_LAYOUT)]} {

    # SUPPLY TAPS
    # The supply pins must be exactly the TopMetal2 shapes of the supply nets. Signals route no higher
    # than Metal5 and the SRAMs use Metal4 at most, so the taps are all that the block has on TopMetal2.

    set tap_layer [[[ord::get_db] getTech] findLayer TopMetal2]
    set taps {}
    set pins {}
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $tap_layer} {
                    lappend taps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $tap_layer} {
                    error "views: supply pin [$port getName] has a shape on [[$box getTechLayer] getName]"
                }
                lappend pins [list [$port getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $pins] || [lsort $pins] ne [lsort $taps]} {
        error "views: the supply pins ([llength $pins] shapes) are not the TopMetal2 taps ([llength $taps] shapes)"
    }

    # ABSTRACT
    # The abstract blocks every layer in use over the whole die. On TopMetal2 that blockage would cover
    # the taps and keep the chip's straps off the block, so it is taken out.

    write_abstract_lef -bloat_occupied_layers $output.lef
    set abstract {}
    set obstruction 0
    set skip 0
    set layer ""
    set lef_pins {}
    foreach line [split [string trimright [read_file $output.lef] \n] \n] {
        if {[regexp {^\s*PIN (\S+)$} $line -> pin_name]} {
            set layer ""
        } elseif {[regexp {^\s*OBS$} $line]} {
            set obstruction 1
        } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set skip [expr {$obstruction && $layer eq "TopMetal2"}]
        } elseif {[regexp {^\s*END} $line]} {
            set skip 0
        }
        if {!$obstruction && $layer eq "TopMetal2" &&
            [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            lappend lef_pins [list $pin_name {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        }
        if {!$skip} {
            lappend abstract $line
        }
    }
    if {[lsort $lef_pins] ne [lsort $pins]} {
        error "views: the abstract's TopMetal2 pins ([llength $lef_pins] shapes) are not the supply taps"
    }
    write_file $output.lef [join $abstract \n]\n
    puts "views: abstract with [llength $lef_pins] supply pin shapes on TopMetal2, and no blockage there"

    # NETLISTS

    write_verilog $output.v
    write_verilog -include_pwr_gnd $output\_pg.v

    # POWER INTENT
    # The netlist is flat, so the switched domain lists its instances by name, as their groups in the
    # layout place them, and the isolation signal is the net from which every clamp's enable is buffered,
    # through inverters too. Synthesis may drive the enables from the complement of iso_n, as in L32.

    proc signal_source {net} {
        set inverted 0
        for {set depth 0} {$depth < 100} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                break
            }
            set inverted [expr {$inverted ^ [string match sg13g2_inv* $master]}]
            set net [[$inst getFirstInput] getNet]
        }
        return [list [plain_name $net] $inverted]
    }

    set switched {}
    set clamps 0
    set clamp_cells {}
    set sources {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[regexp {[\s{}]} $name]} {
            error "views: instance name '$name' cannot be written into the UPF"
        }
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getName] ne "PD_AON"} {
            lappend switched $name
        }
        if {[string match {u_aon.u_clamp_*.u_and} $name]} {
            incr clamps
            dict set clamp_cells [[$inst getMaster] getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    dict lappend sources [signal_source [$iterm getNet]] $name
                }
            }
        }
    }
    set enable ""
    dict for {source names} $sources {
        if {[llength [lsort -unique $names]] == $clamps} {
            set enable $source
        }
    }
    if {!$clamps || $enable eq ""} {
        error "views: the $clamps clamps share no enable net"
    }
    lassign $enable enable inverted
    set sense [expr {$inverted ? "high" : "low"}]

    set intent [read_file $::env(VIEWS_UPF)]
    foreach {pattern content} [list \
            {(create_power_domain PD_SW -elements )\{[^\}]*\}} "\{\n    [join $switched "\n    "]\n\}" \
            {(-isolation_signal )\S+} $enable \
            {(-isolation_sense )\S+} $sense \
            {(-lib_cells )\{[^\}]*\}} "\{[lsort [dict keys $clamp_cells]]\}"] {
        if {[regsub $pattern $intent "\\1[string map {\\ \\\\ & \\&} $content]" intent] != 1} {
            error "views: $::env(VIEWS_UPF) has no match for $pattern"
        }
    }
    write_file $output.upf $intent
    puts "views: UPF with [llength $switched] switched instances, $clamps clamps enabled by $enable, active $sense"
}

# CONSTRAINTS
# The mode's SDC as the session read it, with the port budgets' reference pins chosen on the built tree.
# The driving cells are written with the library of the first corner loaded. That name is dropped, so
# that the file reads at any corner.

if {[info exists ::env(VIEWS_MODE)]} {
    set constraints $output\_$::env(VIEWS_MODE).sdc
    write_sdc -digits 4 $constraints
    write_file $constraints [regsub -all -line {^(set_driving_cell .*)-library \S+ } [read_file $constraints] {\1}]
}

# PARASITICS AND TIMING MODEL
# A timing view is written from a session that has loaded its own corner alone. With both corners
# loaded, the fast model gave clk a minimum period of 6.3 ns, against 2.9 ns with the fast corner alone.

if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    set loaded [lmap scene [get_scenes] {get_name $scene}]
    if {$loaded ne [list $corner]} {
        error "the $corner timing view needs a session with only that corner loaded, not: $loaded"
    }
    set base [regsub {_kit$} $corner {}]

    # Each model is named by the revision of the cell views it was timed with. Sign-off reads the flow
    # platform's copy, a chip flow the kit's.
    set channel [open [dict get $cell_lib_files $corner]]
    set header [read $channel 4096]
    close $channel
    if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $header -> revision]} {
        error "no revision in the header of [dict get $cell_lib_files $corner]"
    }

    if {$corner eq $base} {
        # As in sign-off's extraction, the cuts carry the technology LEF's resistances.
        foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
        write_spef $output\_$corner.nominal.spef

        # The rules hold a single, nominal model. As sign-off does, each corner's SPEF states its
        # capacitance unit as the corner's share of a picofarad, so its capacitance reads 1.12 or 0.88
        # times the nominal, and its resistance as extracted.
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        set nominal [open $output\_$corner.nominal.spef]
        set scaled [open $output\_$corner.spef w]
        fconfigure $nominal -buffersize 4194304
        fconfigure $scaled -buffersize 4194304
        set units 0
        while {[gets $nominal line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                set line "*C_UNIT $scale PF"
                incr units
            }
            puts $scaled $line
        }
        close $nominal
        close $scaled
        if {$units != 1} {
            error "the extracted SPEF does not state its capacitance unit as 1 PF"
        }
        file delete $output\_$corner.nominal.spef
    }

    # The SDC has no driving cells, or every arc would carry the clock port's driver delay.
    read_spef -corner $corner $output\_$base.spef
    set name [$block getName]_${base}_[string map {. p} $revision]
    write_timing_model -corner $corner -library_name $name $output\_${base}_$revision.lib
    puts "views: $name written, timed with cell views of revision $revision"
}
