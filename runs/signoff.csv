name,figure,value
dcs,bench_cycles,6487
dcs,bench_read_beats_per_kcycle,984
dcs,cell_area_um2,7938.75
dcs,core_area_um2,339355
dcs,die_area_um2,343505
dcs,excepted_endpoints,15962
dcs,exceptions,15
dcs,hold_slack_ns,0.005095
dcs,max_delays_ns,10.943
dcs,period_ns,0.943
dcs,power_mw,603.019
dcs,setup_slack_ns,0.00696
dcs,synth_cells,25712
dcs,timed_endpoints,87116
dcs,wire_length_um,1.84244e+06
dcs_slice,bench_cycles,6487
dcs_slice,bench_read_beats_per_kcycle,984
dcs_slice,cell_area_um2,12051.7
dcs_slice,core_area_um2,32012.8
dcs_slice,die_area_um2,32792.6
dcs_slice,excepted_endpoints,4328
dcs_slice,exceptions,11
dcs_slice,hold_slack_ns,0.003888
dcs_slice,max_delays_ns,10.943
dcs_slice,period_ns,0.943
dcs_slice,power_mw,71.942
dcs_slice,setup_slack_ns,0.003275
dcs_slice,synth_cells,69946
dcs_slice,timed_endpoints,120564
dcs_slice,wire_length_um,820039
