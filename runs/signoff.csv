name,figure,value
mfnr,bench_tile_cycles,796.7
mfnr,burst_ms,149.008
mfnr,cell_area_um2,16052.4
mfnr,core_area_um2,33194.8
mfnr,die_area_um2,34794.2
mfnr,excepted_endpoints,636
mfnr,exceptions,12
mfnr,hold_slack_ns,0.008588
mfnr,max_delays_ns,10.8888
mfnr,period_ns,0.8888
mfnr,power_mw,103.163
mfnr,setup_slack_ns,0.046203
mfnr,synth_cells,92912
mfnr,timed_endpoints,85178
mfnr,wire_length_um,712635
