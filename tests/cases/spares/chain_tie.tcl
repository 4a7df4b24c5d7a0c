reconnect [[spare spare_sw40_dff0] findITerm SCD] [spare_net spare_sw40_tielo1_net]
