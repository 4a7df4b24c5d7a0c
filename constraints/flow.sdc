source constraints/epidote_rip.sdc

# TEST CONTROL

# test_mode is set before a test starts and held through it, and every mode's constraints hold it
# constant, so no timed path starts at it.
set_false_path -from [get_ports test_mode]

# A reset port reaches an output only in test mode, through its synchronizer's bypass, for example
# reg_rst_n to reg_awready. Those paths are timed in shift mode, because at the functional clocks the
# two port budgets alone fill the reg_clk period.
set_false_path -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
