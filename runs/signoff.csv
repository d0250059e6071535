name,figure,value
iqa,bench_butterfly_cycles,17534
iqa,bench_transform_cycles,21697
iqa,cell_area_um2,17929.5
iqa,core_area_um2,106659
iqa,die_area_um2,109541
iqa,excepted_endpoints,1424
iqa,exceptions,14
iqa,hold_slack_ns,0.003733
iqa,max_delays_ns,19.0124
iqa,period_ns,0.9434
iqa,power_mw,134.177
iqa,setup_slack_ns,0.026163
iqa,synth_cells,125661
iqa,timed_endpoints,60770
iqa,wire_length_um,677458
iqa_prefix_eco,bench_butterfly_cycles,17534
iqa_prefix_eco,bench_transform_cycles,21697
iqa_prefix_eco,cell_area_um2,18508.1
iqa_prefix_eco,core_area_um2,106659
iqa_prefix_eco,die_area_um2,109541
iqa_prefix_eco,excepted_endpoints,1436
iqa_prefix_eco,exceptions,14
iqa_prefix_eco,hold_slack_ns,0.003979
iqa_prefix_eco,max_delays_ns,19.0124
iqa_prefix_eco,period_ns,0.9434
iqa_prefix_eco,power_mw,135.222
iqa_prefix_eco,setup_slack_ns,0.013114
iqa_prefix_eco,synth_cells,127728
iqa_prefix_eco,timed_endpoints,61806
iqa_prefix_eco,wire_length_um,718307
