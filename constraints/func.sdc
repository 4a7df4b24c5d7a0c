# TEST PORTS

# Functional use holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# Functional use keeps the clamps, the rail request and the reset synchronizers out of test mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/epidote_rip.sdc
