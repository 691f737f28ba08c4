name,figure,value
bse,bench_cycles,141427
bse,bench_lanes,8
bse,bench_slot_end_ns,101290
bse,bench_slot_start_ns,1018
bse,bench_subband_cycles,4372
bse,cell_area_um2,14044
bse,core_area_um2,40351.8
bse,die_area_um2,42141.6
bse,excepted_endpoints,3382
bse,exceptions,56
bse,hold_slack_ns,0.007722
bse,max_delays_ns,0.709
bse,period_ns,0.709
bse,power_mw,124.744
bse,setup_slack_ns,0.032493
bse,subband_cycle_excess,20
bse,synth_cells,73629
bse,timed_endpoints,71118
bse,wire_length_um,646840
