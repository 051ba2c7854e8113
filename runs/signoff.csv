name,figure,value
mfnr,bench_tile_cycles,796.7
mfnr,burst_ms,149.008
mfnr,cell_area_um2,14372.6
mfnr,core_area_um2,29023.8
mfnr,die_area_um2,30520.5
mfnr,excepted_endpoints,640
mfnr,exceptions,12
mfnr,hold_slack_ns,0.009265
mfnr,max_delays_ns,10.8888
mfnr,period_ns,0.8888
mfnr,power_mw,93.3406
mfnr,setup_slack_ns,0.116332
mfnr,synth_cells,74214
mfnr,timed_endpoints,81612
mfnr,wire_length_um,687766
mfnr_eco,bench_tile_cycles,796.7
mfnr_eco,burst_ms,149.008
mfnr_eco,cell_area_um2,14212.9
mfnr_eco,core_area_um2,29023.8
mfnr_eco,die_area_um2,30520.5
mfnr_eco,excepted_endpoints,640
mfnr_eco,exceptions,12
mfnr_eco,hold_slack_ns,0.006487
mfnr_eco,max_delays_ns,10.8888
mfnr_eco,period_ns,0.8888
mfnr_eco,power_mw,92.1908
mfnr_eco,setup_slack_ns,0.030722
mfnr_eco,synth_cells,72363
mfnr_eco,timed_endpoints,81612
mfnr_eco,wire_length_um,691901
mfnr_g125,bench_tile_cycles,796.7
mfnr_g125,burst_ms,134.121
mfnr_g125,cell_area_um2,14372.6
mfnr_g125,core_area_um2,29023.8
mfnr_g125,die_area_um2,30520.5
mfnr_g125,excepted_endpoints,640
mfnr_g125,exceptions,12
mfnr_g125,hold_slack_ns,0.009265
mfnr_g125,max_delays_ns,10.8
mfnr_g125,period_ns,0.8
mfnr_g125,power_mw,101.983
mfnr_g125,setup_slack_ns,0.027532
mfnr_g125,synth_cells,74214
mfnr_g125,timed_endpoints,81612
mfnr_g125,wire_length_um,687766
