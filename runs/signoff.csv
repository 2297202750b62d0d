name,figure,value
lic_engine,bench_cycles,40411
lic_engine,bench_pixels_per_cycle,0.999531
lic_engine,cell_area_um2,5463.59
lic_engine,core_area_um2,38418.2
lic_engine,die_area_um2,40165.3
lic_engine,excepted_endpoints,3656
lic_engine,exceptions,22
lic_engine,hold_slack_ns,0.015885
lic_engine,max_delays_ns,15.8888
lic_engine,period_ns,0.8888
lic_engine,power_mw,79.9826
lic_engine,setup_slack_ns,0.080033
lic_engine,synth_cells,30498
lic_engine,timed_endpoints,29403
lic_engine,wire_length_um,203736
lic_engine_1g25,bench_cycles,40425
lic_engine_1g25,bench_pixels_per_cycle,0.999531
lic_engine_1g25,cell_area_um2,5581.14
lic_engine_1g25,core_area_um2,38418.2
lic_engine_1g25,die_area_um2,40165.3
lic_engine_1g25,excepted_endpoints,3648
lic_engine_1g25,exceptions,22
lic_engine_1g25,gpixels_per_second,1.24941
lic_engine_1g25,hold_slack_ns,0.014347
lic_engine_1g25,max_delays_ns,15.8
lic_engine_1g25,period_ns,0.8
lic_engine_1g25,power_mw,88.9356
lic_engine_1g25,setup_slack_ns,0.07585
lic_engine_1g25,synth_cells,30874
lic_engine_1g25,timed_endpoints,29383
lic_engine_1g25,wire_length_um,198152
lic_engine_1g25_compact,bench_cycles,40425
lic_engine_1g25_compact,bench_pixels_per_cycle,0.999531
lic_engine_1g25_compact,cell_area_um2,5455.41
lic_engine_1g25_compact,core_area_um2,32285.3
lic_engine_1g25_compact,die_area_um2,33888.4
lic_engine_1g25_compact,excepted_endpoints,3625
lic_engine_1g25_compact,exceptions,22
lic_engine_1g25_compact,gpixels_per_second,1.24941
lic_engine_1g25_compact,hold_slack_ns,0.010983
lic_engine_1g25_compact,max_delays_ns,15.8
lic_engine_1g25_compact,period_ns,0.8
lic_engine_1g25_compact,power_mw,76.5085
lic_engine_1g25_compact,setup_slack_ns,0.07595
lic_engine_1g25_compact,synth_cells,29336
lic_engine_1g25_compact,timed_endpoints,29374
lic_engine_1g25_compact,wire_length_um,223262
lic_engine_1g25_eco1,bench_cycles,40425
lic_engine_1g25_eco1,bench_pixels_per_cycle,0.999531
lic_engine_1g25_eco1,cell_area_um2,5581.14
lic_engine_1g25_eco1,core_area_um2,38418.2
lic_engine_1g25_eco1,die_area_um2,40165.3
lic_engine_1g25_eco1,excepted_endpoints,3648
lic_engine_1g25_eco1,exceptions,22
lic_engine_1g25_eco1,gpixels_per_second,1.24941
lic_engine_1g25_eco1,hold_slack_ns,0.014491
lic_engine_1g25_eco1,max_delays_ns,15.8
lic_engine_1g25_eco1,period_ns,0.8
lic_engine_1g25_eco1,power_mw,88.936
lic_engine_1g25_eco1,setup_slack_ns,0.07585
lic_engine_1g25_eco1,synth_cells,30999
lic_engine_1g25_eco1,timed_endpoints,29383
lic_engine_1g25_eco1,wire_length_um,198217
lic_engine_1g25_lp,bench_cycles,40425
lic_engine_1g25_lp,bench_pixels_per_cycle,0.999531
lic_engine_1g25_lp,cell_area_um2,5489.22
lic_engine_1g25_lp,core_area_um2,38418.2
lic_engine_1g25_lp,die_area_um2,40165.3
lic_engine_1g25_lp,excepted_endpoints,3625
lic_engine_1g25_lp,exceptions,22
lic_engine_1g25_lp,gpixels_per_second,1.24941
lic_engine_1g25_lp,hold_slack_ns,0.01312
lic_engine_1g25_lp,max_delays_ns,15.8
lic_engine_1g25_lp,period_ns,0.8
lic_engine_1g25_lp,power_mw,76.225
lic_engine_1g25_lp,setup_slack_ns,0.085877
lic_engine_1g25_lp,synth_cells,29336
lic_engine_1g25_lp,timed_endpoints,29374
lic_engine_1g25_lp,wire_length_um,198815
lic_engine_1g25_sram,bench_cycles,40425
lic_engine_1g25_sram,bench_pixels_per_cycle,0.999531
lic_engine_1g25_sram,cell_area_um2,5637.75
lic_engine_1g25_sram,core_area_um2,38418.2
lic_engine_1g25_sram,die_area_um2,40165.3
lic_engine_1g25_sram,excepted_endpoints,3707
lic_engine_1g25_sram,exceptions,22
lic_engine_1g25_sram,gpixels_per_second,1.24941
lic_engine_1g25_sram,hold_slack_ns,0.015477
lic_engine_1g25_sram,max_delays_ns,15.8
lic_engine_1g25_sram,period_ns,0.8
lic_engine_1g25_sram,power_mw,59.7485
lic_engine_1g25_sram,setup_slack_ns,0.07696
lic_engine_1g25_sram,synth_cells,30387
lic_engine_1g25_sram,timed_endpoints,30924
lic_engine_1g25_sram,wire_length_um,218790
lic_engine_eco1,bench_cycles,40423
lic_engine_eco1,bench_pixels_per_cycle,0.999531
lic_engine_eco1,cell_area_um2,5508.22
lic_engine_eco1,core_area_um2,38418.2
lic_engine_eco1,die_area_um2,40165.3
lic_engine_eco1,excepted_endpoints,3658
lic_engine_eco1,exceptions,22
lic_engine_eco1,hold_slack_ns,0.015448
lic_engine_eco1,max_delays_ns,15.8888
lic_engine_eco1,period_ns,0.8888
lic_engine_eco1,power_mw,79.9232
lic_engine_eco1,setup_slack_ns,0.080036
lic_engine_eco1,synth_cells,29969
lic_engine_eco1,timed_endpoints,29403
lic_engine_eco1,wire_length_um,204039
