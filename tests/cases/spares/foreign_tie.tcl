reconnect [[spare spare_sw25_nand3] findITerm A] [spare_net spare_sw26_tiehi1_net]
