name,figure,value
epidote_rip,bench_band_cycles,3290
epidote_rip,bench_line_cycles,64
epidote_rip,bench_peak_from_ns,169122
epidote_rip,bench_peak_to_ns,182335
epidote_rip,cell_area_um2,2.61427e+06
epidote_rip,core_area_um2,6.44897e+06
epidote_rip,die_area_um2,6.49247e+06
epidote_rip,excepted_endpoints,16
epidote_rip,exceptions,11
epidote_rip,hold_slack_ns,0.083189
epidote_rip,max_delays_ns,6.451
epidote_rip,period_ns,6.451
epidote_rip,power_mw,250.456
epidote_rip,setup_slack_ns,0.178923
epidote_rip,synth_cells,126443
epidote_rip,timed_endpoints,103941
epidote_rip,wire_length_um,9.65488e+06
epidote_rip_band_late,bench_band_cycles,3290
epidote_rip_band_late,bench_line_cycles,64
epidote_rip_band_late,bench_peak_from_ns,169122
epidote_rip_band_late,bench_peak_to_ns,182335
epidote_rip_band_late,cell_area_um2,2.61678e+06
epidote_rip_band_late,core_area_um2,6.44897e+06
epidote_rip_band_late,die_area_um2,6.49247e+06
epidote_rip_band_late,excepted_endpoints,16
epidote_rip_band_late,exceptions,11
epidote_rip_band_late,hold_slack_ns,0.077807
epidote_rip_band_late,max_delays_ns,6.451
epidote_rip_band_late,period_ns,6.451
epidote_rip_band_late,power_mw,262.692
epidote_rip_band_late,setup_slack_ns,0.266311
epidote_rip_band_late,synth_cells,125669
epidote_rip_band_late,timed_endpoints,103624
epidote_rip_band_late,wire_length_um,9.70992e+06
epidote_rip_polarity,bench_band_cycles,3290
epidote_rip_polarity,bench_line_cycles,64
epidote_rip_polarity,bench_peak_from_ns,169122
epidote_rip_polarity,bench_peak_to_ns,182335
epidote_rip_polarity,cell_area_um2,2.5804e+06
epidote_rip_polarity,core_area_um2,6.44897e+06
epidote_rip_polarity,die_area_um2,6.49247e+06
epidote_rip_polarity,excepted_endpoints,16
epidote_rip_polarity,exceptions,11
epidote_rip_polarity,hold_slack_ns,0.075339
epidote_rip_polarity,max_delays_ns,6.451
epidote_rip_polarity,period_ns,6.451
epidote_rip_polarity,power_mw,261.108
epidote_rip_polarity,setup_slack_ns,0.199275
epidote_rip_polarity,synth_cells,126143
epidote_rip_polarity,timed_endpoints,102894
epidote_rip_polarity,wire_length_um,9.61498e+06
