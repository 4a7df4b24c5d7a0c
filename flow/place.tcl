source flow/scan.tcl
source flow/domains.tcl
source flow/reset_tree.tcl
source flow/spares.tcl

# SYNTHESIS BUFFERS
# Synthesis buffered the nets before the cells had places. Repair buffers them again once they have.

remove_buffers

# MACRO TIES
# Synthesis shares one tie cell among up to eight loads, so an SRAM's tied pins hang on nets that also
# reach flops across the die. Each SRAM gets ties of its own, one for up to eight tied pins within
# 100 um in the order of the pins along its edge, placed beside them. Their nets are held from repair,
# which otherwise gave every pin a tie of its own (4,319 more ties in L39, 0.031 mm2).

set block [ord::get_db_block]
set macro_ties 0
set old_ties [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set tied {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend tied [list $x $y [[$driver getInst] getMaster] [[$driver getMTerm] getName] $iterm]
            dict set old_ties [$driver getInst] $net
        }
    }
    set tied [lsort -integer -index 0 $tied]
    foreach master [lsort -unique [lmap entry $tied {lindex $entry 2}]] {
        set chunks {}
        set chunk {}
        foreach entry [lsearch -all -inline -index 2 $tied $master] {
            if {[llength $chunk] == 8 || ([llength $chunk]
                    && [lindex $entry 0] - [lindex $chunk 0 0] > 100 * [$block getDbUnitsPerMicron])} {
                lappend chunks $chunk
                set chunk {}
            }
            lappend chunk $entry
        }
        lappend chunks $chunk
        foreach chunk $chunks {
            set name "[$macro getName]_tie_$macro_ties"
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm [lindex $chunk 0 3]] connect $net
            foreach entry $chunk {
                [lindex $entry 4] disconnect
                [lindex $entry 4] connect $net
            }
            $net setDoNotTouch 1
            $tie setLocation [lindex $chunk 0 0] [lindex $chunk 0 1]
            $tie setPlacementStatus PLACED
            incr macro_ties
        }
    }
}
set removed_ties 0
dict for {tie net} $old_ties {
    if {[$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed_ties
    }
}
puts "place: $macro_ties tie cells beside the SRAMs, $removed_ties shared ones left without loads and removed"

# GLOBAL PLACEMENT
# Timing-driven placement also buffers and sizes on the way. Without it the placed slack of the
# expander's line-buffer read was 4 ns worse. Routability-driven placement swells the cells where
# global routes crowd, mostly around the expander's line bitmap.

# SRAM READ REGISTERS
# An SRAM's read takes 5.5 ns of the 6.45 ns period at the slow corner, so the register that takes
# each read bit stands beside its pin through global placement, one row clear of the macro edge that
# holds the pins. Legalization moves them only as far as their overlaps need.

set read_registers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isOutputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
                continue
            }
            set height [[$inst getMaster] getHeight]
            if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
                set row_y [expr {[$macro_box yMin] - 3 * $height}]
            } else {
                set row_y [expr {[$macro_box yMax] + 2 * $height}]
            }
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $row_y
            $inst setPlacementStatus FIRM
            lappend read_registers $inst
        }
    }
}
puts "place: [llength $read_registers] SRAM read registers held beside their pins"

# SPARE CELLS
# The clusters take legal sites clear of the read registers and are held there (flow/spares.tcl).
# Their flops join the scan chains below like any flop.

place_spare_clusters $::env(FLOW_REPORTS).spares.tsv

# The expander first settles in its region, east of the lanes, in a placement by wire length alone.
# The region then goes, and timing-driven placement goes on from there. With the region kept, the
# cells that timing-driven placement adds on the expander's nets were held outside its edge, and
# setup missed by 9.3 ns.

global_placement -density 0.65
set expander_group [$block findGroup EXPANDER]
set expander_region [$expander_group getRegion]
foreach inst [$expander_group getInsts] {
    $expander_group removeInst $inst
}
odb::dbGroup_destroy $expander_group
odb::dbRegion_destroy $expander_region

global_placement -incremental -density 0.65 -timing_driven -routability_driven

foreach inst $read_registers {
    $inst setPlacementStatus PLACED
}

# SCAN CHAINS

stitch_scan_chains

# PORT BUFFERS
# Every port that switches meets a buffer of its own, not a clamp, a flop or a gate. Repair sizes them.

buffer_ports -inputs -outputs

# buffer_ports leaves out ports that are constant under the stage's case analysis: with test_mode at
# 0 that is every scan_out, which a clamp drives straight. Sign-off's port check takes each port in
# every mode, so each output that is still driven by anything but a buffer gets one here.

proc buffer_driven_outputs {} {
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        set driver_masters [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
        }]
        if {[llength $driver_masters] == 1 && [string match sg13g2_buf_* [lindex $driver_masters 0]]} {
            continue
        }
        if {[llength $driver_masters] != 1} {
            error "place: output [$bterm getName] has [llength $driver_masters] drivers"
        }
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name output_port_buf \
            -net_name output_port_net
        incr added
    }
    return $added
}
puts "place: [buffer_driven_outputs] output ports buffered after buffer_ports"

# CORE RESET TREE

build_reset_tree 8 {{sg13g2_buf_4 150} {sg13g2_buf_8 400} {sg13g2_buf_8 1000} {sg13g2_buf_16 1e6}} sg13g2_buf_8 400

# REPAIR
# This also builds the buffer tree of scan_en, which now reaches every flop. The reset tree is held:
# repair would size its buffers down for the slack they have and string slow chains on its wires.
# The stage reads the functional constraints, where scan_en is 0. With scan_en free, its paths
# into 28,000 flops at the functional clock, which no mode asks for, took the repair's whole effort.

estimate_parasitics -placement

# Wires over 1,000 um get repeaters. Without them each input buffer of bus_in drove about 2 mm to
# its bus stage, and the current of those buffers, packed at the west edge, set the worst drop of
# VSS and VDD_AON.

repair_design -max_wire_length 1000
repair_timing -setup

# DETAILED PLACEMENT

join_domains
gather_strays
keep_bus_stages
detailed_placement

# SECOND REPAIR
# The domain upkeep moves repaired cells into their own domains, which lengthens some of the wires
# that the first repair sized for, so setup is repaired once more on the legal placement.

estimate_parasitics -placement
repair_timing -setup
join_domains
gather_strays
keep_bus_stages
detailed_placement

# BUS REPEATERS
# The stage flops now stand where they stay, so the bus repeaters are spaced along their wires.

space_bus_repeaters 800
join_domains
gather_strays
detailed_placement
connect_supplies
check_placement -verbose

# CORE RESET REPORT

estimate_parasitics -placement
puts [report_reset_tree]
