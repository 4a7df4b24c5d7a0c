reconnect [[spare spare_aon3_dff0] findITerm CLK] [[[spare spare_sw67_dff0] findITerm CLK] getNet]
