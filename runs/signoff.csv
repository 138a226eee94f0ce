name,figure,value
xe_tile,bench_cycles,8064
xe_tile,bench_sets_per_cycle,1
xe_tile,cell_area_um2,293795
xe_tile,core_area_um2,550765
xe_tile,die_area_um2,564910
xe_tile,excepted_endpoints,3262
xe_tile,exceptions,8
xe_tile,hold_slack_ns,0.061654
xe_tile,max_delays_ns,70.905
xe_tile,period_ns,7.27
xe_tile,power_mw,11.6492
xe_tile,setup_slack_ns,1.48306
xe_tile,synth_cells,13601
xe_tile,timed_endpoints,14013
xe_tile,wire_length_um,654704
