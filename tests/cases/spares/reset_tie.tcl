reconnect [[spare spare_sw30_dff1] findITerm RESET_B] [spare_net spare_sw30_tiehi1_net]
