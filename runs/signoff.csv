name,figure,value
cloudbank_cs,bench_event_interval_cycles,337
cloudbank_cs,bench_events_dropped,0
cloudbank_cs,bench_idle_end_ns,21689
cloudbank_cs,bench_idle_start_ns,19913
cloudbank_cs,bench_latency_max_cycles,265
cloudbank_cs,bench_load_end_ns,19681.2
cloudbank_cs,bench_load_start_ns,10404.3
cloudbank_cs,bench_mean_tile_occupancy_cycles,168.7
cloudbank_cs,cell_area_um2,4287.73
cloudbank_cs,core_area_um2,103483
cloudbank_cs,die_area_um2,104999
cloudbank_cs,excepted_endpoints,10532
cloudbank_cs,exceptions,18
cloudbank_cs,hold_slack_ns,0.010014
cloudbank_cs,max_delays_ns,26.776
cloudbank_cs,period_ns,0.888
cloudbank_cs,power_mw,96.0904
cloudbank_cs,setup_slack_ns,0.017333
cloudbank_cs,synth_cells,18986
cloudbank_cs,timed_endpoints,29333
cloudbank_cs,wire_length_um,459013
cs_tile,bench_occupancy_max_cycles,194
cs_tile,cell_area_um2,4297.5
cs_tile,core_area_um2,7231.83
cs_tile,die_area_um2,7611.49
cs_tile,excepted_endpoints,0
cs_tile,exceptions,4
cs_tile,hold_slack_ns,0.008375
cs_tile,period_ns,0.888
cs_tile,power_mw,1.99836
cs_tile,setup_slack_ns,0.019519
cs_tile,synth_cells,31488
cs_tile,timed_endpoints,15022
cs_tile,wire_length_um,167175
