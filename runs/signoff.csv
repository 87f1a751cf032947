name,figure,value
cursa_evb,bench_first_hit_cycles,11
cursa_evb,bench_merge_hits_per_kcycle,1000
cursa_evb,bench_readout_words_per_kcycle,250
cursa_evb,cell_area_um2,2.33503e+06
cursa_evb,core_area_um2,5.84873e+06
cursa_evb,die_area_um2,5.966e+06
cursa_evb,excepted_endpoints,12
cursa_evb,exceptions,5
cursa_evb,hold_slack_ns,0.013973
cursa_evb,max_delays_ns,4.15
cursa_evb,period_ns,8.3167
cursa_evb,power_mw,166.975
cursa_evb,setup_slack_ns,0.005972
cursa_evb,synth_cells,183293
cursa_evb,timed_endpoints,153044
cursa_evb,wire_length_um,7.44404e+06
