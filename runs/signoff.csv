name,figure,value
lateen_dfe,bench_coef_load_held_ns,914
lateen_dfe,bench_coef_load_ns,862
lateen_dfe,bench_samples_per_conv_cycle,1
lateen_dfe,cell_area_um2,11649.9
lateen_dfe,core_area_um2,26087.8
lateen_dfe,die_area_um2,27586.7
lateen_dfe,excepted_endpoints,1107
lateen_dfe,exceptions,32
lateen_dfe,hold_slack_ns,0.008429
lateen_dfe,max_delays_ns,6.93872
lateen_dfe,period_ns,0.90422
lateen_dfe,power_mw,78.3486
lateen_dfe,setup_slack_ns,0.105454
lateen_dfe,synth_cells,64660
lateen_dfe,timed_endpoints,88291
lateen_dfe,wire_length_um,348463
lateen_dfe-eco,bench_coef_load_held_ns,914
lateen_dfe-eco,bench_coef_load_ns,862
lateen_dfe-eco,bench_samples_per_conv_cycle,1
lateen_dfe-eco,cell_area_um2,11548.5
lateen_dfe-eco,core_area_um2,26087.8
lateen_dfe-eco,die_area_um2,27586.7
lateen_dfe-eco,excepted_endpoints,1107
lateen_dfe-eco,exceptions,32
lateen_dfe-eco,hold_slack_ns,0.011051
lateen_dfe-eco,max_delays_ns,6.93872
lateen_dfe-eco,period_ns,0.90422
lateen_dfe-eco,power_mw,77.9576
lateen_dfe-eco,setup_slack_ns,0.028391
lateen_dfe-eco,synth_cells,63234
lateen_dfe-eco,timed_endpoints,88309
lateen_dfe-eco,wire_length_um,341923
lateen_dfe4,bench_coef_load_held_ns,914
lateen_dfe4,bench_coef_load_ns,862
lateen_dfe4,bench_samples_per_conv_cycle,1
lateen_dfe4,cell_area_um2,14114.2
lateen_dfe4,core_area_um2,30583.6
lateen_dfe4,die_area_um2,32204.9
lateen_dfe4,excepted_endpoints,1175
lateen_dfe4,exceptions,32
lateen_dfe4,hold_slack_ns,0.006109
lateen_dfe4,max_delays_ns,6.93872
lateen_dfe4,period_ns,0.90422
lateen_dfe4,power_mw,91.4266
lateen_dfe4,setup_slack_ns,0.023772
lateen_dfe4,synth_cells,78702
lateen_dfe4,timed_endpoints,106111
lateen_dfe4,wire_length_um,439877
lateen_dfe4-eco,bench_coef_load_held_ns,914
lateen_dfe4-eco,bench_coef_load_ns,862
lateen_dfe4-eco,bench_samples_per_conv_cycle,1
lateen_dfe4-eco,cell_area_um2,14139.3
lateen_dfe4-eco,core_area_um2,30583.6
lateen_dfe4-eco,die_area_um2,32204.9
lateen_dfe4-eco,excepted_endpoints,1175
lateen_dfe4-eco,exceptions,32
lateen_dfe4-eco,hold_slack_ns,0.009376
lateen_dfe4-eco,max_delays_ns,6.93872
lateen_dfe4-eco,period_ns,0.90422
lateen_dfe4-eco,power_mw,91.3364
lateen_dfe4-eco,setup_slack_ns,0.016772
lateen_dfe4-eco,synth_cells,78792
lateen_dfe4-eco,timed_endpoints,106135
lateen_dfe4-eco,wire_length_um,434556
lateen_dfe_1229,bench_coef_load_held_ns,914
lateen_dfe_1229,bench_coef_load_ns,786
lateen_dfe_1229,bench_samples_per_conv_cycle,1
lateen_dfe_1229,cell_area_um2,11649.9
lateen_dfe_1229,core_area_um2,26087.8
lateen_dfe_1229,die_area_um2,27586.7
lateen_dfe_1229,excepted_endpoints,1107
lateen_dfe_1229,exceptions,32
lateen_dfe_1229,hold_slack_ns,0.008429
lateen_dfe_1229,max_delays_ns,6.8483
lateen_dfe_1229,period_ns,0.8138
lateen_dfe_1229,power_mw,81.2135
lateen_dfe_1229,setup_slack_ns,0.017754
lateen_dfe_1229,synth_cells,64660
lateen_dfe_1229,timed_endpoints,88291
lateen_dfe_1229,wire_length_um,348463
