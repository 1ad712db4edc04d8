name,figure,value
urmia_dpd,bench_latency_cycles,32
urmia_dpd,bench_throughput_msps,1000
urmia_dpd,bench_traffic_end_ns,134127
urmia_dpd,bench_traffic_start_ns,128129
urmia_dpd,cell_area_um2,13268.5
urmia_dpd,core_area_um2,40103.7
urmia_dpd,die_area_um2,41852.6
urmia_dpd,excepted_endpoints,5198
urmia_dpd,exceptions,30
urmia_dpd,hold_slack_ns,0.01001
urmia_dpd,max_delays_ns,20
urmia_dpd,multicycles,12
urmia_dpd,period_ns,1
urmia_dpd,power_mw,87.7398
urmia_dpd,setup_slack_ns,0.026259
urmia_dpd,synth_cells,101375
urmia_dpd,timed_endpoints,49494
urmia_dpd,wire_length_um,484324
