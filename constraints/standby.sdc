# TEST PORTS

# Standby is a functional state, so scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# Standby is a functional state, so the sequencer alone drives the clamps and the clock gate.
set_case_analysis 0 [get_ports test_mode]

# SWITCHED DOMAIN OFF

# The sequencer holds every clamp closed while the switched rail is off.
set_case_analysis 0 [get_pins {u_aon.u_clamp_*.u_and/B}]

# The sequencer stops the switched clock before the rail goes off.
set_case_analysis 0 [get_pins {u_aon.u_core_clock_gate.u_cell/GATE}]

# Scan shift is off, so the clock gate's test enable is low too.
set_case_analysis 0 [get_pins {u_aon.u_core_clock_gate.u_cell/SCE}]

source constraints/epidote_rip.sdc
