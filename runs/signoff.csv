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
bse_1500,bench_cycles,141427
bse_1500,bench_lanes,8
bse_1500,bench_slot_end_ns,95350
bse_1500,bench_slot_start_ns,1019
bse_1500,bench_subband_cycles,4372
bse_1500,cell_area_um2,14465.7
bse_1500,core_area_um2,40351.8
bse_1500,die_area_um2,42141.6
bse_1500,excepted_endpoints,3382
bse_1500,exceptions,56
bse_1500,hold_slack_ns,0.006616
bse_1500,max_delays_ns,0.667
bse_1500,period_ns,0.667
bse_1500,power_mw,135.695
bse_1500,setup_slack_ns,0.03008
bse_1500,subband_cycle_excess,20
bse_1500,synth_cells,75289
bse_1500,timed_endpoints,71125
bse_1500,wire_length_um,682985
bse_1500_low_power,bench_cycles,141427
bse_1500_low_power,bench_lanes,8
bse_1500_low_power,bench_slot_end_ns,95350
bse_1500_low_power,bench_slot_start_ns,1019
bse_1500_low_power,bench_subband_cycles,4372
bse_1500_low_power,cell_area_um2,13587.6
bse_1500_low_power,core_area_um2,40351.8
bse_1500_low_power,die_area_um2,42141.6
bse_1500_low_power,excepted_endpoints,3382
bse_1500_low_power,exceptions,56
bse_1500_low_power,hold_slack_ns,0.011155
bse_1500_low_power,max_delays_ns,0.667
bse_1500_low_power,period_ns,0.667
bse_1500_low_power,power_mw,124.108
bse_1500_low_power,setup_slack_ns,0.031646
bse_1500_low_power,subband_cycle_excess,20
bse_1500_low_power,synth_cells,73546
bse_1500_low_power,timed_endpoints,68127
bse_1500_low_power,wire_length_um,649886
bse_eco1,bench_cycles,141427
bse_eco1,bench_lanes,8
bse_eco1,bench_slot_end_ns,101290
bse_eco1,bench_slot_start_ns,1018
bse_eco1,bench_subband_cycles,4372
bse_eco1,cell_area_um2,14104.2
bse_eco1,core_area_um2,40351.8
bse_eco1,die_area_um2,42141.6
bse_eco1,excepted_endpoints,3382
bse_eco1,exceptions,56
bse_eco1,hold_slack_ns,0.009106
bse_eco1,max_delays_ns,0.709
bse_eco1,period_ns,0.709
bse_eco1,power_mw,124.857
bse_eco1,setup_slack_ns,0.0162
bse_eco1,subband_cycle_excess,20
bse_eco1,synth_cells,72960
bse_eco1,timed_endpoints,71124
bse_eco1,wire_length_um,654192
bse_eco2,bench_cycles,141427
bse_eco2,bench_lanes,8
bse_eco2,bench_slot_end_ns,101290
bse_eco2,bench_slot_start_ns,1018
bse_eco2,bench_subband_cycles,4372
bse_eco2,cell_area_um2,14104.2
bse_eco2,core_area_um2,40351.8
bse_eco2,die_area_um2,42141.6
bse_eco2,excepted_endpoints,3382
bse_eco2,exceptions,56
bse_eco2,hold_slack_ns,0.008057
bse_eco2,max_delays_ns,0.709
bse_eco2,period_ns,0.709
bse_eco2,power_mw,124.857
bse_eco2,setup_slack_ns,0.016203
bse_eco2,subband_cycle_excess,20
bse_eco2,synth_cells,72960
bse_eco2,timed_endpoints,71127
bse_eco2,wire_length_um,654293
bse_low_power,bench_cycles,141427
bse_low_power,bench_lanes,8
bse_low_power,bench_slot_end_ns,101290
bse_low_power,bench_slot_start_ns,1018
bse_low_power,bench_subband_cycles,4372
bse_low_power,cell_area_um2,13405.6
bse_low_power,core_area_um2,40351.8
bse_low_power,die_area_um2,42141.6
bse_low_power,excepted_endpoints,3382
bse_low_power,exceptions,56
bse_low_power,hold_slack_ns,0.010729
bse_low_power,max_delays_ns,0.709
bse_low_power,period_ns,0.709
bse_low_power,power_mw,117.165
bse_low_power,setup_slack_ns,0.035877
bse_low_power,subband_cycle_excess,20
bse_low_power,synth_cells,72727
bse_low_power,timed_endpoints,68127
bse_low_power,wire_length_um,660278
