set gate [$block findInst u_aon.u_core_clock_gate.u_cell]
reconnect [[spare spare_sw45_dff1] findITerm CLK] [[$gate findITerm GCLK] getNet]
