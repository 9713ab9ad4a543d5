name,figure,value
pls_part,cell_area_um2,1809.54
pls_part,core_area_um2,8297.3
pls_part,die_area_um2,9107.25
pls_part,excepted_endpoints,0
pls_part,exceptions,3
pls_part,hold_slack_ns,0.012761
pls_part,period_ns,0.943
pls_part,power_mw,27.594
pls_part,setup_slack_ns,0.049254
pls_part,synth_cells,10054
pls_part,timed_endpoints,15498
pls_part,wire_length_um,100156
pls_part_1120mhz,cell_area_um2,1776.41
pls_part_1120mhz,core_area_um2,8297.3
pls_part_1120mhz,die_area_um2,9107.25
pls_part_1120mhz,excepted_endpoints,0
pls_part_1120mhz,exceptions,3
pls_part_1120mhz,hold_slack_ns,0.009697
pls_part_1120mhz,period_ns,0.892
pls_part_1120mhz,power_mw,28.345
pls_part_1120mhz,setup_slack_ns,0.058729
pls_part_1120mhz,synth_cells,9962
pls_part_1120mhz,timed_endpoints,15498
pls_part_1120mhz,wire_length_um,101621
pls_part_eco4,cell_area_um2,1831.58
pls_part_eco4,core_area_um2,8297.3
pls_part_eco4,die_area_um2,9107.25
pls_part_eco4,excepted_endpoints,0
pls_part_eco4,exceptions,3
pls_part_eco4,hold_slack_ns,0.012752
pls_part_eco4,period_ns,0.943
pls_part_eco4,power_mw,27.5941
pls_part_eco4,setup_slack_ns,0.049247
pls_part_eco4,synth_cells,10054
pls_part_eco4,timed_endpoints,15498
pls_part_eco4,wire_length_um,100258
pls_part_eco5,cell_area_um2,1799.43
pls_part_eco5,core_area_um2,8297.3
pls_part_eco5,die_area_um2,9107.25
pls_part_eco5,excepted_endpoints,0
pls_part_eco5,exceptions,3
pls_part_eco5,hold_slack_ns,0.012434
pls_part_eco5,period_ns,0.943
pls_part_eco5,power_mw,27.3495
pls_part_eco5,setup_slack_ns,0.043572
pls_part_eco5,standard_cell_power_mw,3.36245
pls_part_eco5,synth_cells,10054
pls_part_eco5,timed_endpoints,15498
pls_part_eco5,wire_length_um,100287
pls_top,bench_rd_cycles_per_quad,1
pls_top,bench_rd_latency_cycles,9
pls_top,bench_rd_latency_min_cycles,9
pls_top,bench_rmw_cycles_per_quad,2
pls_top,bench_rmw_distinct_cycles_per_quad,2
pls_top,bench_rmw_same_pixel_cycles_per_quad,2
pls_top,bench_tile_cycles_per_pixel,1
pls_top,bench_tile_load_cycles_per_pixel,1
pls_top,bench_tile_load_job_cycles_per_pixel,1.015
pls_top,bench_tile_shading_cycles_per_quad,1
pls_top,bench_tile_store_cycles_per_pixel,1
pls_top,bench_tile_store_job_cycles_per_pixel,1.027
pls_top,bench_wr16_cycles_per_quad,1
pls_top,bench_wr8_cycles_per_quad,1
pls_top,bench_wr_cycles_per_quad,1
pls_top,cell_area_um2,5971.22
pls_top,core_area_um2,95036.4
pls_top,die_area_um2,97776
pls_top,excepted_endpoints,16
pls_top,exceptions,12
pls_top,hold_slack_ns,0.012263
pls_top,max_delays_ns,0.943
pls_top,period_ns,0.943
pls_top,power_mw,159.213
pls_top,setup_slack_ns,0.062354
pls_top,synth_cells,27910
pls_top,timed_endpoints,59657
pls_top,wire_length_um,610385
pls_top_1120mhz,bench_rd_cycles_per_quad,1
pls_top_1120mhz,bench_rd_latency_cycles,9
pls_top_1120mhz,bench_rd_latency_min_cycles,9
pls_top_1120mhz,bench_rmw_cycles_per_quad,2
pls_top_1120mhz,bench_rmw_distinct_cycles_per_quad,2
pls_top_1120mhz,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_1120mhz,bench_tile_cycles_per_pixel,1
pls_top_1120mhz,bench_tile_load_cycles_per_pixel,1
pls_top_1120mhz,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_1120mhz,bench_tile_shading_cycles_per_quad,1
pls_top_1120mhz,bench_tile_store_cycles_per_pixel,1
pls_top_1120mhz,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_1120mhz,bench_wr16_cycles_per_quad,1
pls_top_1120mhz,bench_wr8_cycles_per_quad,1
pls_top_1120mhz,bench_wr_cycles_per_quad,1
pls_top_1120mhz,cell_area_um2,6148.87
pls_top_1120mhz,core_area_um2,95036.4
pls_top_1120mhz,die_area_um2,97776
pls_top_1120mhz,excepted_endpoints,29
pls_top_1120mhz,exceptions,14
pls_top_1120mhz,hold_slack_ns,0.011851
pls_top_1120mhz,max_delays_ns,1.506
pls_top_1120mhz,period_ns,0.892
pls_top_1120mhz,power_mw,165.136
pls_top_1120mhz,setup_slack_ns,0.024971
pls_top_1120mhz,synth_cells,28169
pls_top_1120mhz,timed_endpoints,59695
pls_top_1120mhz,wire_length_um,608894
pls_top_1120mhz_eco6,bench_rd_cycles_per_quad,1
pls_top_1120mhz_eco6,bench_rd_latency_cycles,9
pls_top_1120mhz_eco6,bench_rd_latency_min_cycles,9
pls_top_1120mhz_eco6,bench_rmw_cycles_per_quad,2
pls_top_1120mhz_eco6,bench_rmw_distinct_cycles_per_quad,2
pls_top_1120mhz_eco6,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_1120mhz_eco6,bench_tile_cycles_per_pixel,1
pls_top_1120mhz_eco6,bench_tile_load_cycles_per_pixel,1
pls_top_1120mhz_eco6,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_1120mhz_eco6,bench_tile_shading_cycles_per_quad,1
pls_top_1120mhz_eco6,bench_tile_store_cycles_per_pixel,1
pls_top_1120mhz_eco6,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_1120mhz_eco6,bench_wr16_cycles_per_quad,1
pls_top_1120mhz_eco6,bench_wr8_cycles_per_quad,1
pls_top_1120mhz_eco6,bench_wr_cycles_per_quad,1
pls_top_1120mhz_eco6,cell_area_um2,6148.87
pls_top_1120mhz_eco6,core_area_um2,95036.4
pls_top_1120mhz_eco6,die_area_um2,97776
pls_top_1120mhz_eco6,excepted_endpoints,29
pls_top_1120mhz_eco6,exceptions,14
pls_top_1120mhz_eco6,hold_slack_ns,0.011851
pls_top_1120mhz_eco6,max_delays_ns,1.506
pls_top_1120mhz_eco6,period_ns,0.892
pls_top_1120mhz_eco6,power_mw,165.136
pls_top_1120mhz_eco6,setup_slack_ns,0.024967
pls_top_1120mhz_eco6,synth_cells,27908
pls_top_1120mhz_eco6,timed_endpoints,59695
pls_top_1120mhz_eco6,wire_length_um,608998
pls_top_1120mhz_eco7,bench_rd_cycles_per_quad,1
pls_top_1120mhz_eco7,bench_rd_latency_cycles,9
pls_top_1120mhz_eco7,bench_rd_latency_min_cycles,9
pls_top_1120mhz_eco7,bench_rmw_cycles_per_quad,2
pls_top_1120mhz_eco7,bench_rmw_distinct_cycles_per_quad,2
pls_top_1120mhz_eco7,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_1120mhz_eco7,bench_tile_cycles_per_pixel,1
pls_top_1120mhz_eco7,bench_tile_load_cycles_per_pixel,1
pls_top_1120mhz_eco7,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_1120mhz_eco7,bench_tile_shading_cycles_per_quad,1
pls_top_1120mhz_eco7,bench_tile_store_cycles_per_pixel,1
pls_top_1120mhz_eco7,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_1120mhz_eco7,bench_wr16_cycles_per_quad,1
pls_top_1120mhz_eco7,bench_wr8_cycles_per_quad,1
pls_top_1120mhz_eco7,bench_wr_cycles_per_quad,1
pls_top_1120mhz_eco7,cell_area_um2,6149.06
pls_top_1120mhz_eco7,core_area_um2,95036.4
pls_top_1120mhz_eco7,die_area_um2,97776
pls_top_1120mhz_eco7,excepted_endpoints,29
pls_top_1120mhz_eco7,exceptions,14
pls_top_1120mhz_eco7,hold_slack_ns,0.011851
pls_top_1120mhz_eco7,max_delays_ns,1.506
pls_top_1120mhz_eco7,period_ns,0.892
pls_top_1120mhz_eco7,power_mw,165.136
pls_top_1120mhz_eco7,setup_slack_ns,0.024979
pls_top_1120mhz_eco7,synth_cells,27995
pls_top_1120mhz_eco7,timed_endpoints,59695
pls_top_1120mhz_eco7,wire_length_um,609005
pls_top_eco1,bench_rd_cycles_per_quad,1
pls_top_eco1,bench_rd_latency_cycles,9
pls_top_eco1,bench_rd_latency_min_cycles,9
pls_top_eco1,bench_rmw_cycles_per_quad,2
pls_top_eco1,bench_rmw_distinct_cycles_per_quad,2
pls_top_eco1,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_eco1,bench_tile_cycles_per_pixel,1
pls_top_eco1,bench_tile_load_cycles_per_pixel,1
pls_top_eco1,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_eco1,bench_tile_shading_cycles_per_quad,1
pls_top_eco1,bench_tile_store_cycles_per_pixel,1
pls_top_eco1,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_eco1,bench_wr16_cycles_per_quad,1
pls_top_eco1,bench_wr8_cycles_per_quad,1
pls_top_eco1,bench_wr_cycles_per_quad,1
pls_top_eco1,cell_area_um2,5991.97
pls_top_eco1,core_area_um2,95036.4
pls_top_eco1,die_area_um2,97776
pls_top_eco1,excepted_endpoints,16
pls_top_eco1,exceptions,12
pls_top_eco1,hold_slack_ns,0.012276
pls_top_eco1,max_delays_ns,0.943
pls_top_eco1,period_ns,0.943
pls_top_eco1,power_mw,159.217
pls_top_eco1,setup_slack_ns,0.040067
pls_top_eco1,synth_cells,27935
pls_top_eco1,timed_endpoints,59705
pls_top_eco1,wire_length_um,611247
pls_top_eco2,bench_rd_cycles_per_quad,1
pls_top_eco2,bench_rd_latency_cycles,9
pls_top_eco2,bench_rd_latency_min_cycles,9
pls_top_eco2,bench_rmw_cycles_per_quad,2
pls_top_eco2,bench_rmw_distinct_cycles_per_quad,2
pls_top_eco2,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_eco2,bench_tile_cycles_per_pixel,1
pls_top_eco2,bench_tile_load_cycles_per_pixel,1
pls_top_eco2,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_eco2,bench_tile_shading_cycles_per_quad,1
pls_top_eco2,bench_tile_store_cycles_per_pixel,1
pls_top_eco2,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_eco2,bench_wr16_cycles_per_quad,1
pls_top_eco2,bench_wr8_cycles_per_quad,1
pls_top_eco2,bench_wr_cycles_per_quad,1
pls_top_eco2,cell_area_um2,5993.49
pls_top_eco2,core_area_um2,95036.4
pls_top_eco2,die_area_um2,97776
pls_top_eco2,excepted_endpoints,25
pls_top_eco2,exceptions,13
pls_top_eco2,hold_slack_ns,0.012276
pls_top_eco2,max_delays_ns,1.558
pls_top_eco2,period_ns,0.943
pls_top_eco2,power_mw,159.218
pls_top_eco2,setup_slack_ns,0.027378
pls_top_eco2,synth_cells,28039
pls_top_eco2,timed_endpoints,59705
pls_top_eco2,wire_length_um,611601
pls_top_eco3,bench_rd_cycles_per_quad,1
pls_top_eco3,bench_rd_latency_cycles,9
pls_top_eco3,bench_rd_latency_min_cycles,9
pls_top_eco3,bench_rmw_cycles_per_quad,2
pls_top_eco3,bench_rmw_distinct_cycles_per_quad,2
pls_top_eco3,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_eco3,bench_tile_cycles_per_pixel,1
pls_top_eco3,bench_tile_load_cycles_per_pixel,1
pls_top_eco3,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_eco3,bench_tile_shading_cycles_per_quad,1
pls_top_eco3,bench_tile_store_cycles_per_pixel,1
pls_top_eco3,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_eco3,bench_wr16_cycles_per_quad,1
pls_top_eco3,bench_wr8_cycles_per_quad,1
pls_top_eco3,bench_wr_cycles_per_quad,1
pls_top_eco3,cell_area_um2,5995.92
pls_top_eco3,core_area_um2,95036.4
pls_top_eco3,die_area_um2,97776
pls_top_eco3,excepted_endpoints,41
pls_top_eco3,exceptions,14
pls_top_eco3,hold_slack_ns,0.012276
pls_top_eco3,max_delays_ns,1.558
pls_top_eco3,period_ns,0.943
pls_top_eco3,power_mw,159.22
pls_top_eco3,setup_slack_ns,0.023093
pls_top_eco3,synth_cells,27843
pls_top_eco3,timed_endpoints,59695
pls_top_eco3,wire_length_um,611800
pls_top_eco4,bench_rd_cycles_per_quad,1
pls_top_eco4,bench_rd_latency_cycles,9
pls_top_eco4,bench_rd_latency_min_cycles,9
pls_top_eco4,bench_rmw_cycles_per_quad,2
pls_top_eco4,bench_rmw_distinct_cycles_per_quad,2
pls_top_eco4,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_eco4,bench_tile_cycles_per_pixel,1
pls_top_eco4,bench_tile_load_cycles_per_pixel,1
pls_top_eco4,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_eco4,bench_tile_shading_cycles_per_quad,1
pls_top_eco4,bench_tile_store_cycles_per_pixel,1
pls_top_eco4,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_eco4,bench_wr16_cycles_per_quad,1
pls_top_eco4,bench_wr8_cycles_per_quad,1
pls_top_eco4,bench_wr_cycles_per_quad,1
pls_top_eco4,cell_area_um2,6034.5
pls_top_eco4,core_area_um2,95036.4
pls_top_eco4,die_area_um2,97776
pls_top_eco4,excepted_endpoints,41
pls_top_eco4,exceptions,14
pls_top_eco4,hold_slack_ns,0.012276
pls_top_eco4,max_delays_ns,1.558
pls_top_eco4,period_ns,0.943
pls_top_eco4,power_mw,159.221
pls_top_eco4,setup_slack_ns,0.023093
pls_top_eco4,synth_cells,27843
pls_top_eco4,timed_endpoints,59695
pls_top_eco4,wire_length_um,611992
pls_top_eco5,bench_rd_cycles_per_quad,1
pls_top_eco5,bench_rd_latency_cycles,9
pls_top_eco5,bench_rd_latency_min_cycles,9
pls_top_eco5,bench_rmw_cycles_per_quad,2
pls_top_eco5,bench_rmw_distinct_cycles_per_quad,2
pls_top_eco5,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_eco5,bench_tile_cycles_per_pixel,1
pls_top_eco5,bench_tile_load_cycles_per_pixel,1
pls_top_eco5,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_eco5,bench_tile_shading_cycles_per_quad,1
pls_top_eco5,bench_tile_store_cycles_per_pixel,1
pls_top_eco5,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_eco5,bench_wr16_cycles_per_quad,1
pls_top_eco5,bench_wr8_cycles_per_quad,1
pls_top_eco5,bench_wr_cycles_per_quad,1
pls_top_eco5,cell_area_um2,5905.53
pls_top_eco5,core_area_um2,95036.4
pls_top_eco5,die_area_um2,97776
pls_top_eco5,excepted_endpoints,41
pls_top_eco5,exceptions,14
pls_top_eco5,hold_slack_ns,0.009389
pls_top_eco5,max_delays_ns,1.558
pls_top_eco5,period_ns,0.943
pls_top_eco5,power_mw,157.349
pls_top_eco5,setup_slack_ns,0.022955
pls_top_eco5,standard_cell_power_mw,16.5021
pls_top_eco5,synth_cells,27843
pls_top_eco5,timed_endpoints,59695
pls_top_eco5,wire_length_um,614125
pls_top_eco6,bench_rd_cycles_per_quad,1
pls_top_eco6,bench_rd_latency_cycles,9
pls_top_eco6,bench_rd_latency_min_cycles,9
pls_top_eco6,bench_rmw_cycles_per_quad,2
pls_top_eco6,bench_rmw_distinct_cycles_per_quad,2
pls_top_eco6,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_eco6,bench_tile_cycles_per_pixel,1
pls_top_eco6,bench_tile_load_cycles_per_pixel,1
pls_top_eco6,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_eco6,bench_tile_shading_cycles_per_quad,1
pls_top_eco6,bench_tile_store_cycles_per_pixel,1
pls_top_eco6,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_eco6,bench_wr16_cycles_per_quad,1
pls_top_eco6,bench_wr8_cycles_per_quad,1
pls_top_eco6,bench_wr_cycles_per_quad,1
pls_top_eco6,cell_area_um2,5905.53
pls_top_eco6,core_area_um2,95036.4
pls_top_eco6,die_area_um2,97776
pls_top_eco6,excepted_endpoints,41
pls_top_eco6,exceptions,14
pls_top_eco6,hold_slack_ns,0.009389
pls_top_eco6,max_delays_ns,1.558
pls_top_eco6,period_ns,0.943
pls_top_eco6,power_mw,157.349
pls_top_eco6,setup_slack_ns,0.022955
pls_top_eco6,synth_cells,27796
pls_top_eco6,timed_endpoints,59695
pls_top_eco6,wire_length_um,614135
pls_top_eco7,bench_rd_cycles_per_quad,1
pls_top_eco7,bench_rd_latency_cycles,9
pls_top_eco7,bench_rd_latency_min_cycles,9
pls_top_eco7,bench_rmw_cycles_per_quad,2
pls_top_eco7,bench_rmw_distinct_cycles_per_quad,2
pls_top_eco7,bench_rmw_same_pixel_cycles_per_quad,2
pls_top_eco7,bench_tile_cycles_per_pixel,1
pls_top_eco7,bench_tile_load_cycles_per_pixel,1
pls_top_eco7,bench_tile_load_job_cycles_per_pixel,1.015
pls_top_eco7,bench_tile_shading_cycles_per_quad,1
pls_top_eco7,bench_tile_store_cycles_per_pixel,1
pls_top_eco7,bench_tile_store_job_cycles_per_pixel,1.027
pls_top_eco7,bench_wr16_cycles_per_quad,1
pls_top_eco7,bench_wr8_cycles_per_quad,1
pls_top_eco7,bench_wr_cycles_per_quad,1
pls_top_eco7,cell_area_um2,5906.5
pls_top_eco7,core_area_um2,95036.4
pls_top_eco7,die_area_um2,97776
pls_top_eco7,excepted_endpoints,43
pls_top_eco7,exceptions,14
pls_top_eco7,hold_slack_ns,0.008453
pls_top_eco7,max_delays_ns,1.558
pls_top_eco7,period_ns,0.943
pls_top_eco7,power_mw,157.352
pls_top_eco7,setup_slack_ns,0.022955
pls_top_eco7,synth_cells,27885
pls_top_eco7,timed_endpoints,59707
pls_top_eco7,wire_length_um,614167
