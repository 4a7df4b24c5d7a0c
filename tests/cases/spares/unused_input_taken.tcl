reconnect [[spare spare_sw40_nand2] findITerm A] [spare_net band_late_wait_now]
