name,figure,value
mod_engine,bench_cycles,25232
mod_engine,bench_egress_per_kcycle,1000
mod_engine,bench_grant_latency_cycles,4
mod_engine,bench_traffic_end_ns,23084
mod_engine,bench_traffic_start_ns,18962
mod_engine,cell_area_um2,8094.95
mod_engine,core_area_um2,98274.6
mod_engine,die_area_um2,99716.8
mod_engine,excepted_endpoints,844
mod_engine,exceptions,10
mod_engine,hold_slack_ns,0.011035
mod_engine,max_delays_ns,11
mod_engine,period_ns,1.0416
mod_engine,power_mw,273.331
mod_engine,setup_slack_ns,0.069319
mod_engine,synth_cells,36782
mod_engine,timed_endpoints,51334
mod_engine,wire_length_um,567559
mod_slice,bench_cycles,25232
mod_slice,bench_egress_per_kcycle,1000
mod_slice,bench_grant_latency_cycles,4
mod_slice,bench_traffic_end_ns,23084
mod_slice,bench_traffic_start_ns,18962
mod_slice,cell_area_um2,6417.11
mod_slice,core_area_um2,15022.8
mod_slice,die_area_um2,15590.2
mod_slice,excepted_endpoints,388
mod_slice,exceptions,10
mod_slice,hold_slack_ns,0.010364
mod_slice,max_delays_ns,11
mod_slice,period_ns,1.0416
mod_slice,power_mw,56.1557
mod_slice,setup_slack_ns,0.088127
mod_slice,synth_cells,37405
mod_slice,timed_endpoints,31114
mod_slice,wire_length_um,302002
