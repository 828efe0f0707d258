name,figure,value
keta_sfp,bench_cycles,349017
keta_sfp,bench_dropped_updates,0
keta_sfp,bench_idle_end_ns,29945
keta_sfp,bench_idle_start_ns,9945
keta_sfp,bench_load_end_ns,3.0821e+06
keta_sfp,bench_load_start_ns,3.03091e+06
keta_sfp,bench_mbist_cycles,41667
keta_sfp,bench_mbist_end_ns,498275
keta_sfp,bench_mbist_start_ns,81603
keta_sfp,bench_partial_end_ns,406985
keta_sfp,bench_partial_start_ns,355790
keta_sfp,bench_updates_per_cycle,0.5
keta_sfp,cell_area_um2,683807
keta_sfp,core_area_um2,5.50639e+06
keta_sfp,die_area_um2,1.04976e+07
keta_sfp,excepted_endpoints,12892
keta_sfp,exceptions,17
keta_sfp,hold_slack_ns,0.074952
keta_sfp,max_delays_ns,50
keta_sfp,multicycles,3
keta_sfp,period_ns,10
keta_sfp,power_mw,55.6672
keta_sfp,setup_slack_ns,0.355866
keta_sfp,synth_cells,23950
keta_sfp,timed_endpoints,71122
keta_sfp,wire_length_um,3.33666e+06
