name,figure,value
classifier,bench_cycles,3601
classifier,bench_frames_end_ns,14720.2
classifier,bench_frames_start_ns,11330.4
classifier,bench_throughput_pct,100
classifier,cell_area_um2,2059.12
classifier,core_area_um2,3604.18
classifier,die_area_um2,3888.54
classifier,excepted_endpoints,0
classifier,exceptions,1
classifier,hold_slack_ns,0.01084
classifier,period_ns,0.9259
classifier,power_mw,2.00256
classifier,setup_slack_ns,0.025065
classifier,synth_cells,11918
classifier,timed_endpoints,9052
classifier,wire_length_um,48706
classifier_b0,bench_cycles,3601
classifier_b0,bench_frames_end_ns,14720.2
classifier_b0,bench_frames_start_ns,11330.4
classifier_b0,bench_throughput_pct,100
classifier_b0,cell_area_um2,2062.95
classifier_b0,core_area_um2,3604.18
classifier_b0,die_area_um2,3888.54
classifier_b0,eco_added_pct,0.248216
classifier_b0,eco_moved_pct,0.100838
classifier_b0,excepted_endpoints,0
classifier_b0,exceptions,1
classifier_b0,hold_slack_ns,0.010772
classifier_b0,period_ns,0.8889
classifier_b0,power_mw,2.08709
classifier_b0,setup_slack_ns,0.016091
classifier_b0,synth_cells,11918
classifier_b0,timed_endpoints,9052
classifier_b0,wire_length_um,48750.3
classifier_c0,bench_cycles,3601
classifier_c0,bench_frames_end_ns,14720.2
classifier_c0,bench_frames_start_ns,11330.4
classifier_c0,bench_throughput_pct,100
classifier_c0,cell_area_um2,2089.98
classifier_c0,core_area_um2,3604.18
classifier_c0,die_area_um2,3888.54
classifier_c0,excepted_endpoints,0
classifier_c0,exceptions,1
classifier_c0,hold_slack_ns,0.010865
classifier_c0,period_ns,0.8333
classifier_c0,power_mw,2.22383
classifier_c0,setup_slack_ns,0.023412
classifier_c0,synth_cells,12256
classifier_c0,timed_endpoints,9052
classifier_c0,wire_length_um,50055.2
lut_tile,bench_cycles,3601
lut_tile,bench_frames_end_ns,14720.2
lut_tile,bench_frames_start_ns,11330.4
lut_tile,bench_throughput_pct,100
lut_tile,cell_area_um2,2499.71
lut_tile,core_area_um2,10529.3
lut_tile,die_area_um2,10977.7
lut_tile,excepted_endpoints,0
lut_tile,exceptions,1
lut_tile,hold_slack_ns,0.008129
lut_tile,period_ns,0.9259
lut_tile,power_mw,39.3148
lut_tile,setup_slack_ns,0.024702
lut_tile,synth_cells,13388
lut_tile,timed_endpoints,13338
lut_tile,wire_length_um,101470
lut_tile_b0,bench_cycles,3601
lut_tile_b0,bench_frames_end_ns,14720.2
lut_tile_b0,bench_frames_start_ns,11330.4
lut_tile_b0,bench_throughput_pct,100
lut_tile_b0,cell_area_um2,2506.45
lut_tile_b0,core_area_um2,10529.3
lut_tile_b0,die_area_um2,10977.7
lut_tile_b0,eco_added_pct,0.526783
lut_tile_b0,eco_moved_pct,0.0571211
lut_tile_b0,excepted_endpoints,0
lut_tile_b0,exceptions,1
lut_tile_b0,hold_slack_ns,0.010356
lut_tile_b0,period_ns,0.8889
lut_tile_b0,power_mw,40.4363
lut_tile_b0,setup_slack_ns,0.019202
lut_tile_b0,synth_cells,13388
lut_tile_b0,timed_endpoints,13338
lut_tile_b0,wire_length_um,101559
lut_tile_c0,bench_cycles,3601
lut_tile_c0,bench_frames_end_ns,14720.2
lut_tile_c0,bench_frames_start_ns,11330.4
lut_tile_c0,bench_throughput_pct,100
lut_tile_c0,cell_area_um2,2557.71
lut_tile_c0,core_area_um2,10529.3
lut_tile_c0,die_area_um2,10977.7
lut_tile_c0,excepted_endpoints,0
lut_tile_c0,exceptions,1
lut_tile_c0,hold_slack_ns,0.00822
lut_tile_c0,period_ns,0.8333
lut_tile_c0,power_mw,42.156
lut_tile_c0,setup_slack_ns,0.036038
lut_tile_c0,synth_cells,14448
lut_tile_c0,timed_endpoints,13338
lut_tile_c0,wire_length_um,100163
zoom_top,bench_cycles,3601
zoom_top,bench_frames_end_ns,14720.2
zoom_top,bench_frames_start_ns,11330.4
zoom_top,bench_throughput_pct,100
zoom_top,cell_area_um2,3503.84
zoom_top,core_area_um2,110808
zoom_top,die_area_um2,112263
zoom_top,excepted_endpoints,548
zoom_top,exceptions,11
zoom_top,hold_slack_ns,0.017695
zoom_top,max_delays_ns,0.9259
zoom_top,period_ns,0.9259
zoom_top,power_mw,182.587
zoom_top,setup_slack_ns,0.047725
zoom_top,synth_cells,11717
zoom_top,timed_endpoints,22445
zoom_top,wire_length_um,280982
zoom_top_a1,bench_cycles,3601
zoom_top_a1,bench_frames_end_ns,14720.2
zoom_top_a1,bench_frames_start_ns,11330.4
zoom_top_a1,bench_throughput_pct,100
zoom_top_a1,cell_area_um2,3503.84
zoom_top_a1,core_area_um2,110808
zoom_top_a1,die_area_um2,112263
zoom_top_a1,excepted_endpoints,552
zoom_top_a1,exceptions,13
zoom_top_a1,hold_slack_ns,0.017695
zoom_top_a1,max_delays_ns,0.9259
zoom_top_a1,period_ns,0.9259
zoom_top_a1,power_mw,182.6
zoom_top_a1,setup_slack_ns,0.041669
zoom_top_a1,synth_cells,11739
zoom_top_a1,timed_endpoints,22469
zoom_top_a1,wire_length_um,283521
zoom_top_b0,bench_cycles,3601
zoom_top_b0,bench_frames_end_ns,14720.2
zoom_top_b0,bench_frames_start_ns,11330.4
zoom_top_b0,bench_throughput_pct,100
zoom_top_b0,cell_area_um2,3503.84
zoom_top_b0,core_area_um2,110808
zoom_top_b0,die_area_um2,112263
zoom_top_b0,excepted_endpoints,548
zoom_top_b0,exceptions,11
zoom_top_b0,hold_slack_ns,0.017695
zoom_top_b0,max_delays_ns,0.8889
zoom_top_b0,period_ns,0.8889
zoom_top_b0,power_mw,187.857
zoom_top_b0,setup_slack_ns,0.023573
zoom_top_b0,synth_cells,11717
zoom_top_b0,timed_endpoints,22445
zoom_top_b0,wire_length_um,280982
zoom_top_b1,bench_cycles,3601
zoom_top_b1,bench_frames_end_ns,14720.2
zoom_top_b1,bench_frames_start_ns,11330.4
zoom_top_b1,bench_throughput_pct,100
zoom_top_b1,cell_area_um2,3503.84
zoom_top_b1,core_area_um2,110808
zoom_top_b1,die_area_um2,112263
zoom_top_b1,excepted_endpoints,552
zoom_top_b1,exceptions,13
zoom_top_b1,hold_slack_ns,0.017695
zoom_top_b1,max_delays_ns,0.8889
zoom_top_b1,period_ns,0.8889
zoom_top_b1,power_mw,187.871
zoom_top_b1,setup_slack_ns,0.019421
zoom_top_b1,synth_cells,11739
zoom_top_b1,timed_endpoints,22469
zoom_top_b1,wire_length_um,283520
zoom_top_c0,bench_cycles,3601
zoom_top_c0,bench_frames_end_ns,14720.2
zoom_top_c0,bench_frames_start_ns,11330.4
zoom_top_c0,bench_throughput_pct,100
zoom_top_c0,cell_area_um2,3427.74
zoom_top_c0,core_area_um2,110808
zoom_top_c0,die_area_um2,112263
zoom_top_c0,excepted_endpoints,634
zoom_top_c0,exceptions,12
zoom_top_c0,hold_slack_ns,0.016794
zoom_top_c0,max_delays_ns,0.8333
zoom_top_c0,period_ns,0.8333
zoom_top_c0,power_mw,195.854
zoom_top_c0,setup_slack_ns,0.021142
zoom_top_c0,synth_cells,11661
zoom_top_c0,timed_endpoints,22390
zoom_top_c0,wire_length_um,280179
