name,figure,value
beguine_tpa,bench_pattern_slice_cycles,320
beguine_tpa,bench_random_slice_cycles,509.125
beguine_tpa,bench_slice_cycles,256
beguine_tpa,bench_toggle_slice_cycles,512
beguine_tpa,cell_area_um2,2764.06
beguine_tpa,core_area_um2,80974
beguine_tpa,die_area_um2,82166.9
beguine_tpa,excepted_endpoints,1480
beguine_tpa,exceptions,5
beguine_tpa,hold_slack_ns,0.000569
beguine_tpa,max_delays_ns,3
beguine_tpa,period_ns,1
beguine_tpa,power_mw,275.454
beguine_tpa,setup_slack_ns,0.051894
beguine_tpa,synth_cells,10380
beguine_tpa,timed_endpoints,33804
beguine_tpa,wire_length_um,288661
tpa_lane,bench_pattern_slice_cycles,320
tpa_lane,bench_random_slice_cycles,509.125
tpa_lane,bench_slice_cycles,256
tpa_lane,bench_toggle_slice_cycles,512
tpa_lane,cell_area_um2,5652.17
tpa_lane,core_area_um2,14648.1
tpa_lane,die_area_um2,15214.8
tpa_lane,excepted_endpoints,0
tpa_lane,exceptions,1
tpa_lane,hold_slack_ns,0.010423
tpa_lane,period_ns,1
tpa_lane,power_mw,55.9889
tpa_lane,setup_slack_ns,0.029097
tpa_lane,synth_cells,38642
tpa_lane,timed_endpoints,30840
tpa_lane,wire_length_um,188348
