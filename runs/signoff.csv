name,figure,value
xe_tile,bench_cycles,8064
xe_tile,bench_sets_per_cycle,1
xe_tile,cell_area_um2,293330
xe_tile,core_area_um2,505797
xe_tile,die_area_um2,519325
xe_tile,excepted_endpoints,3262
xe_tile,exceptions,8
xe_tile,hold_slack_ns,0.055397
xe_tile,max_delays_ns,70.905
xe_tile,period_ns,7.27
xe_tile,power_mw,11.5965
xe_tile,setup_slack_ns,1.37108
xe_tile,synth_cells,13601
xe_tile,timed_endpoints,14013
xe_tile,wire_length_um,643739
xe_tile_160,bench_cycles,8669
xe_tile_160,bench_sets_per_cycle,1
xe_tile_160,cell_area_um2,305320
xe_tile_160,core_area_um2,505797
xe_tile_160,die_area_um2,519325
xe_tile_160,excepted_endpoints,3262
xe_tile_160,exceptions,8
xe_tile_160,hold_slack_ns,0.068942
xe_tile_160,max_delays_ns,69.375
xe_tile_160,period_ns,6.25
xe_tile_160,power_mw,13.2874
xe_tile_160,setup_slack_ns,1.42154
xe_tile_160,synth_cells,15481
xe_tile_160,timed_endpoints,14013
xe_tile_160,wire_length_um,653376
xe_tile_spare,bench_cycles,8064
xe_tile_spare,bench_sets_per_cycle,1
xe_tile_spare,cell_area_um2,299068
xe_tile_spare,core_area_um2,505797
xe_tile_spare,die_area_um2,519325
xe_tile_spare,excepted_endpoints,3262
xe_tile_spare,exceptions,8
xe_tile_spare,hold_slack_ns,0.062287
xe_tile_spare,max_delays_ns,70.905
xe_tile_spare,period_ns,7.27
xe_tile_spare,power_mw,12.0242
xe_tile_spare,setup_slack_ns,1.35774
xe_tile_spare,synth_cells,13601
xe_tile_spare,timed_endpoints,14093
xe_tile_spare,wire_length_um,659684
xe_top,bench_cycles,8064
xe_top,bench_sets_per_cycle,1
xe_top,cell_area_um2,341626
xe_top,core_area_um2,4.01756e+06
xe_top,die_area_um2,4.19386e+06
xe_top,excepted_endpoints,3788
xe_top,exceptions,13
xe_top,hold_slack_ns,0.094199
xe_top,max_delays_ns,70.905
xe_top,multicycles,3
xe_top,period_ns,7.27
xe_top,power_mw,63.5938
xe_top,setup_slack_ns,0.647068
xe_top,synth_cells,10469
xe_top,timed_endpoints,16716
xe_top,wire_length_um,2.01106e+06
xe_top_160,bench_cycles,8669
xe_top_160,bench_sets_per_cycle,1
xe_top_160,cell_area_um2,345469
xe_top_160,core_area_um2,4.01756e+06
xe_top_160,die_area_um2,4.19386e+06
xe_top_160,excepted_endpoints,3788
xe_top_160,exceptions,13
xe_top_160,hold_slack_ns,0.089693
xe_top_160,max_delays_ns,69.375
xe_top_160,multicycles,3
xe_top_160,period_ns,6.25
xe_top_160,power_mw,72.3954
xe_top_160,setup_slack_ns,0.049308
xe_top_160,synth_cells,10760
xe_top_160,timed_endpoints,16703
xe_top_160,wire_length_um,2.00911e+06
xe_top_clear,bench_cycles,8064
xe_top_clear,bench_sets_per_cycle,1
xe_top_clear,cell_area_um2,353939
xe_top_clear,core_area_um2,4.01756e+06
xe_top_clear,die_area_um2,4.19386e+06
xe_top_clear,excepted_endpoints,3798
xe_top_clear,exceptions,13
xe_top_clear,hold_slack_ns,0.097978
xe_top_clear,max_delays_ns,70.905
xe_top_clear,multicycles,3
xe_top_clear,period_ns,7.27
xe_top_clear,power_mw,65.9837
xe_top_clear,setup_slack_ns,0.613049
xe_top_clear,synth_cells,10517
xe_top_clear,timed_endpoints,16814
xe_top_clear,wire_length_um,2.01948e+06
xe_top_fix,bench_cycles,8064
xe_top_fix,bench_sets_per_cycle,1
xe_top_fix,cell_area_um2,345324
xe_top_fix,core_area_um2,4.01756e+06
xe_top_fix,die_area_um2,4.19386e+06
xe_top_fix,excepted_endpoints,2402
xe_top_fix,exceptions,12
xe_top_fix,hold_slack_ns,0.088047
xe_top_fix,max_delays_ns,70.905
xe_top_fix,period_ns,7.27
xe_top_fix,power_mw,65.888
xe_top_fix,setup_slack_ns,0.427171
xe_top_fix,synth_cells,10718
xe_top_fix,timed_endpoints,16817
xe_top_fix,wire_length_um,2.00817e+06
xe_top_fix_160,bench_cycles,8669
xe_top_fix_160,bench_sets_per_cycle,1
xe_top_fix_160,cell_area_um2,342239
xe_top_fix_160,core_area_um2,4.01756e+06
xe_top_fix_160,die_area_um2,4.19386e+06
xe_top_fix_160,excepted_endpoints,2398
xe_top_fix_160,exceptions,12
xe_top_fix_160,hold_slack_ns,0.088244
xe_top_fix_160,max_delays_ns,69.375
xe_top_fix_160,period_ns,6.25
xe_top_fix_160,power_mw,72.2659
xe_top_fix_160,setup_slack_ns,0.012423
xe_top_fix_160,synth_cells,10771
xe_top_fix_160,timed_endpoints,16733
xe_top_fix_160,wire_length_um,2.09236e+06
xe_top_spare,bench_cycles,8064
xe_top_spare,bench_sets_per_cycle,1
xe_top_spare,cell_area_um2,353939
xe_top_spare,core_area_um2,4.01756e+06
xe_top_spare,die_area_um2,4.19386e+06
xe_top_spare,excepted_endpoints,3798
xe_top_spare,exceptions,13
xe_top_spare,hold_slack_ns,0.097978
xe_top_spare,max_delays_ns,70.905
xe_top_spare,multicycles,3
xe_top_spare,period_ns,7.27
xe_top_spare,power_mw,65.9828
xe_top_spare,setup_slack_ns,0.613247
xe_top_spare,synth_cells,10466
xe_top_spare,timed_endpoints,16814
xe_top_spare,wire_length_um,2.01907e+06
xe_top_stall,bench_cycles,8064
xe_top_stall,bench_sets_per_cycle,1
xe_top_stall,cell_area_um2,341887
xe_top_stall,core_area_um2,4.01756e+06
xe_top_stall,die_area_um2,4.19386e+06
xe_top_stall,excepted_endpoints,3798
xe_top_stall,exceptions,13
xe_top_stall,hold_slack_ns,0.094199
xe_top_stall,max_delays_ns,70.905
xe_top_stall,multicycles,3
xe_top_stall,period_ns,7.27
xe_top_stall,power_mw,63.6036
xe_top_stall,setup_slack_ns,0.646688
xe_top_stall,synth_cells,10466
xe_top_stall,timed_endpoints,16734
xe_top_stall,wire_length_um,2.01233e+06
