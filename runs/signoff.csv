name,figure,value
epidote_rip,bench_band_cycles,3290
epidote_rip,bench_line_cycles,64
epidote_rip,bench_peak_from_ns,169122
epidote_rip,bench_peak_to_ns,182335
epidote_rip,cell_area_um2,2.57541e+06
epidote_rip,core_area_um2,6.44897e+06
epidote_rip,die_area_um2,6.49247e+06
epidote_rip,excepted_endpoints,16
epidote_rip,exceptions,11
epidote_rip,hold_slack_ns,0.073387
epidote_rip,max_delays_ns,6.451
epidote_rip,period_ns,6.451
epidote_rip,power_mw,260.61
epidote_rip,setup_slack_ns,0.197779
epidote_rip,synth_cells,125777
epidote_rip,timed_endpoints,102769
epidote_rip,wire_length_um,9.53797e+06
