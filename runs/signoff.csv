name,figure,value
cursa_evb,bench_first_hit_cycles,9
cursa_evb,bench_merge_hits_per_kcycle,1000
cursa_evb,bench_readout_words_per_kcycle,250
cursa_evb,cell_area_um2,2.55003e+06
cursa_evb,core_area_um2,5.84873e+06
cursa_evb,die_area_um2,5.966e+06
cursa_evb,excepted_endpoints,30
cursa_evb,exceptions,5
cursa_evb,hold_slack_ns,0.029877
cursa_evb,max_delays_ns,4.15
cursa_evb,period_ns,8.3167
cursa_evb,power_mw,182.918
cursa_evb,setup_slack_ns,-0.38852
cursa_evb,synth_cells,202234
cursa_evb,timed_endpoints,164261
cursa_evb,wire_length_um,8.70742e+06
cursa_evb_narrow,bench_first_hit_cycles,9
cursa_evb_narrow,bench_merge_hits_per_kcycle,1000
cursa_evb_narrow,bench_readout_words_per_kcycle,250
