name,figure,value
nsp,bench_subband_cycles,8691
nsp,cell_area_um2,13262.3
nsp,core_area_um2,40956.4
nsp,die_area_um2,41853.3
nsp,excepted_endpoints,8
nsp,exceptions,7
nsp,hold_slack_ns,0.002291
nsp,max_delays_ns,2.823
nsp,period_ns,0.941
nsp,power_mw,57.4961
nsp,setup_slack_ns,0.000808
nsp,synth_cells,81066
nsp,timed_endpoints,52394
nsp,wire_length_um,902832
nsp-small,bench_subband_cycles,8691
nsp-small,cell_area_um2,13048.5
nsp-small,core_area_um2,33706.7
nsp-small,die_area_um2,34520.7
nsp-small,excepted_endpoints,8
nsp-small,exceptions,7
nsp-small,hold_slack_ns,0.00304
nsp-small,max_delays_ns,2.823
nsp-small,period_ns,0.941
nsp-small,power_mw,58.2272
nsp-small,setup_slack_ns,0.000528
nsp-small,synth_cells,81066
nsp-small,timed_endpoints,52394
nsp-small,wire_length_um,853926
