name,figure,value
epidote_rip,bench_band_cycles,2618
epidote_rip,bench_line_cycles,64
epidote_rip,bench_peak_from_ns,277015
epidote_rip,bench_peak_to_ns,283622
epidote_rip,cell_area_um2,3.45815e+06
epidote_rip,core_area_um2,6.20439e+06
epidote_rip,die_area_um2,6.24705e+06
epidote_rip,excepted_endpoints,16
epidote_rip,exceptions,11
epidote_rip,hold_slack_ns,0.012875
epidote_rip,max_delays_ns,6.451
epidote_rip,period_ns,6.451
epidote_rip,power_mw,185.041
epidote_rip,setup_slack_ns,0.109751
epidote_rip,synth_cells,161346
epidote_rip,timed_endpoints,128595
epidote_rip,wire_length_um,1.45765e+07
