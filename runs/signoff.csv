name,figure,value
classifier,bench_cycles,3601
classifier,bench_frames_end_ns,14720.2
classifier,bench_frames_start_ns,11330.4
classifier,bench_throughput_pct,100
classifier,cell_area_um2,2039.3
classifier,core_area_um2,3604.18
classifier,die_area_um2,3888.54
classifier,excepted_endpoints,0
classifier,exceptions,1
classifier,hold_slack_ns,0.010731
classifier,period_ns,0.9259
classifier,power_mw,2.0071
classifier,setup_slack_ns,0.026639
classifier,synth_cells,11918
classifier,timed_endpoints,9052
classifier,wire_length_um,48730.8
classifier_b0,bench_cycles,3601
classifier_b0,bench_frames_end_ns,14720.2
classifier_b0,bench_frames_start_ns,11330.4
classifier_b0,bench_throughput_pct,100
classifier_b0,cell_area_um2,2041.55
classifier_b0,core_area_um2,3604.18
classifier_b0,die_area_um2,3888.54
classifier_b0,eco_added_pct,0.14209
classifier_b0,eco_moved_pct,0.0789391
classifier_b0,excepted_endpoints,0
classifier_b0,exceptions,1
classifier_b0,hold_slack_ns,0.010798
classifier_b0,period_ns,0.8889
classifier_b0,power_mw,2.08901
classifier_b0,setup_slack_ns,0.014586
classifier_b0,synth_cells,11918
classifier_b0,timed_endpoints,9052
classifier_b0,wire_length_um,48778.2
lut_tile,bench_cycles,3601
lut_tile,bench_frames_end_ns,14720.2
lut_tile,bench_frames_start_ns,11330.4
lut_tile,bench_throughput_pct,100
lut_tile,cell_area_um2,2474.11
lut_tile,core_area_um2,10529.3
lut_tile,die_area_um2,10977.7
lut_tile,excepted_endpoints,0
lut_tile,exceptions,1
lut_tile,hold_slack_ns,0.005475
lut_tile,period_ns,0.9259
lut_tile,power_mw,39.2404
lut_tile,setup_slack_ns,0.034858
lut_tile,synth_cells,13388
lut_tile,timed_endpoints,13338
lut_tile,wire_length_um,99559.8
lut_tile_b0,bench_cycles,3601
lut_tile_b0,bench_frames_end_ns,14720.2
lut_tile_b0,bench_frames_start_ns,11330.4
lut_tile_b0,bench_throughput_pct,100
lut_tile_b0,cell_area_um2,2483.88
lut_tile_b0,core_area_um2,10529.3
lut_tile_b0,die_area_um2,10977.7
lut_tile_b0,eco_added_pct,0.750048
lut_tile_b0,eco_moved_pct,0.0833387
lut_tile_b0,excepted_endpoints,0
lut_tile_b0,exceptions,1
lut_tile_b0,hold_slack_ns,0.00868
lut_tile_b0,period_ns,0.8889
lut_tile_b0,power_mw,40.3599
lut_tile_b0,setup_slack_ns,0.020614
lut_tile_b0,synth_cells,13388
lut_tile_b0,timed_endpoints,13338
lut_tile_b0,wire_length_um,99694.7
zoom_top,bench_cycles,3601
zoom_top,bench_frames_end_ns,14720.2
zoom_top,bench_frames_start_ns,11330.4
zoom_top,bench_throughput_pct,100
zoom_top,cell_area_um2,3335.23
zoom_top,core_area_um2,110808
zoom_top,die_area_um2,112263
zoom_top,excepted_endpoints,550
zoom_top,exceptions,11
zoom_top,hold_slack_ns,0.017404
zoom_top,max_delays_ns,0.9259
zoom_top,period_ns,0.9259
zoom_top,power_mw,182.176
zoom_top,setup_slack_ns,0.033709
zoom_top,synth_cells,11729
zoom_top,timed_endpoints,22446
zoom_top,wire_length_um,269722
zoom_top_b0,bench_cycles,3601
zoom_top_b0,bench_frames_end_ns,14720.2
zoom_top_b0,bench_frames_start_ns,11330.4
zoom_top_b0,bench_throughput_pct,100
zoom_top_b0,cell_area_um2,3337.84
zoom_top_b0,core_area_um2,110808
zoom_top_b0,die_area_um2,112263
zoom_top_b0,eco_added_pct,0.154002
zoom_top_b0,eco_moved_pct,0
zoom_top_b0,excepted_endpoints,550
zoom_top_b0,exceptions,11
zoom_top_b0,hold_slack_ns,0.017404
zoom_top_b0,max_delays_ns,0.8889
zoom_top_b0,period_ns,0.8889
zoom_top_b0,power_mw,187.433
zoom_top_b0,setup_slack_ns,0.015302
zoom_top_b0,synth_cells,11729
zoom_top_b0,timed_endpoints,22446
zoom_top_b0,wire_length_um,269748
