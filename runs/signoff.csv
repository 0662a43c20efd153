name,figure,value
nsp,bench_subband_cycles,8691
nsp,cell_area_um2,12705.6
nsp,core_area_um2,40956.4
nsp,die_area_um2,41853.3
nsp,excepted_endpoints,8
nsp,exceptions,7
nsp,hold_slack_ns,0.002718
nsp,max_delays_ns,2.823
nsp,period_ns,0.941
nsp,power_mw,56.2889
nsp,setup_slack_ns,0.004542
nsp,synth_cells,79808
nsp,timed_endpoints,52250
nsp,wire_length_um,880808
nsp-small,bench_subband_cycles,8691
nsp-small,cell_area_um2,12981.8
nsp-small,core_area_um2,33706.7
nsp-small,die_area_um2,34520.7
nsp-small,excepted_endpoints,8
nsp-small,exceptions,7
nsp-small,hold_slack_ns,0.003467
nsp-small,max_delays_ns,2.823
nsp-small,period_ns,0.941
nsp-small,power_mw,57.7351
nsp-small,setup_slack_ns,0.001809
nsp-small,synth_cells,80612
nsp-small,timed_endpoints,52292
nsp-small,wire_length_um,842071
