name,figure,value
cs_tile,bench_occupancy_max_cycles,194
cs_tile,cell_area_um2,4310.9
cs_tile,core_area_um2,7231.83
cs_tile,die_area_um2,7611.49
cs_tile,excepted_endpoints,0
cs_tile,exceptions,4
cs_tile,hold_slack_ns,0.008711
cs_tile,period_ns,0.888
cs_tile,power_mw,2.1268
cs_tile,setup_slack_ns,0.012
cs_tile,synth_cells,31488
cs_tile,timed_endpoints,15022
cs_tile,wire_length_um,167306
