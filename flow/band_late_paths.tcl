# SLACK OF THE CHANGE'S PATHS
# The worst setup and hold slack at each register input that the band lateness change drives, on
# sign-off's extraction of the ECO layout, one mode and corner a session.

set corner $::env(FLOW_CORNERS)
set spef [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C
    slow_kit slow_1p08V_125C typ_kit typ_1p20V_25C fast_kit fast_1p32V_m40C} $corner]
read_spef -corner $corner $::env(FLOW_EXTRACTION)/$spef.spef

set endpoints {
    spare_sw40_dff0/D read_in_frame
    spare_sw40_dff1/D band_wait_last
    spare_aon5_dff0/D IRQ_STATUS[5]
    spare_aon5_dff1/D IRQ_ENABLE[5]
    u_aon.u_regs.reg_irq$_DFF_PN0_/D reg_irq
    u_aon.u_regs.reg_rdata[5]$_DFFE_PN0P_/D reg_rdata[5]
    u_aon.u_regs.reg_rdata[8]$_DFFE_PN0P_/D reg_rdata[8]
}
set handle [open $::env(FLOW_REPORTS).paths.txt w]
foreach {pin role} $endpoints {
    set object [get_pins $pin]
    if {[llength $object] != 1} {
        error "band_late_paths: no pin $pin"
    }
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    set line [format "%s %s %-14s setup %8.4f hold %8.4f" $::env(FLOW_MODE) $corner $role $setup $hold]
    puts "band_late_paths: $line"
    puts $handle $line
}
close $handle
report_checks -to [get_pins spare_aon5_dff0/D] -path_delay max -digits 3 -fields {cap slew} > $::env(FLOW_REPORTS).status_setup.txt
report_checks -to [get_pins spare_aon5_dff0/D] -path_delay min -digits 3 > $::env(FLOW_REPORTS).status_hold.txt
