name,figure,value
mod_engine,bench_cycles,25232
mod_engine,bench_egress_per_kcycle,1000
mod_engine,bench_grant_latency_cycles,4
mod_engine,bench_traffic_end_ns,23084
mod_engine,bench_traffic_start_ns,18962
mod_engine,cell_area_um2,8284.53
mod_engine,core_area_um2,98274.6
mod_engine,die_area_um2,99716.8
mod_engine,excepted_endpoints,844
mod_engine,exceptions,10
mod_engine,hold_slack_ns,0.010901
mod_engine,max_delays_ns,11
mod_engine,period_ns,1.0416
mod_engine,power_mw,273.429
mod_engine,setup_slack_ns,0.059848
mod_engine,synth_cells,36782
mod_engine,timed_endpoints,51334
mod_engine,wire_length_um,570297
mod_engine_raise,bench_cycles,26027
mod_engine_raise,bench_egress_per_kcycle,1000
mod_engine_raise,bench_grant_latency_cycles,4
mod_engine_raise,bench_traffic_end_ns,22853
mod_engine_raise,bench_traffic_start_ns,18897
mod_engine_raise,cell_area_um2,8284.53
mod_engine_raise,core_area_um2,98274.6
mod_engine_raise,die_area_um2,99716.8
mod_engine_raise,excepted_endpoints,844
mod_engine_raise,exceptions,10
mod_engine_raise,hold_slack_ns,0.010901
mod_engine_raise,max_delays_ns,11
mod_engine_raise,period_ns,1
mod_engine_raise,power_mw,281.41
mod_engine_raise,setup_slack_ns,0.018248
mod_engine_raise,synth_cells,36782
mod_engine_raise,timed_endpoints,51334
mod_engine_raise,wire_length_um,570297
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
mod_slice_raise,bench_cycles,26027
mod_slice_raise,bench_egress_per_kcycle,1000
mod_slice_raise,bench_grant_latency_cycles,4
mod_slice_raise,bench_traffic_end_ns,22853
mod_slice_raise,bench_traffic_start_ns,18897
mod_slice_raise,cell_area_um2,6417.11
mod_slice_raise,core_area_um2,15022.8
mod_slice_raise,die_area_um2,15590.2
mod_slice_raise,excepted_endpoints,388
mod_slice_raise,exceptions,10
mod_slice_raise,hold_slack_ns,0.010364
mod_slice_raise,max_delays_ns,11
mod_slice_raise,period_ns,1
mod_slice_raise,power_mw,57.7897
mod_slice_raise,setup_slack_ns,0.046527
mod_slice_raise,synth_cells,37405
mod_slice_raise,timed_endpoints,31114
mod_slice_raise,wire_length_um,302002
