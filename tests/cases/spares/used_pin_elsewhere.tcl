# The AND2 of sw40 takes the wait one cycle late (dff1's Q) where the used list gives it read_in_frame
# (dff0's Q), the slip of a pin onto the neighbouring link of the same chain.
reconnect [[spare spare_sw40_and2] findITerm B] [[[spare spare_sw40_dff1] findITerm Q] getNet]
