name,figure,value
bse,bench_cycles,141427
bse,bench_lanes,8
bse,bench_slot_end_ns,101250
bse,bench_slot_start_ns,978
bse,bench_subband_cycles,4372
bse,cell_area_um2,14499.3
bse,core_area_um2,40626.9
bse,die_area_um2,42422.7
bse,excepted_endpoints,3376
bse,exceptions,50
bse,hold_slack_ns,0.006018
bse,max_delays_ns,0.709
bse,period_ns,0.709
bse,power_mw,125.741
bse,setup_slack_ns,0.023257
bse,subband_cycle_excess,20
bse,synth_cells,74391
bse,timed_endpoints,71099
bse,wire_length_um,638976
