name,figure,value
usmac,bench_continuation_pause_cycles,4
usmac,bench_continuation_pause_flows_cycles,13
usmac,bench_continuation_pause_load_cycles,7
usmac,bench_cycles,30585
usmac,bench_dispatch_latency_cycles,10
usmac,bench_ingress_bytes_per_cycle,8
usmac,bench_window_end_ns,171040
usmac,bench_window_start_ns,37707.4
usmac,cell_area_um2,1.52347e+06
usmac,core_area_um2,5.42709e+06
usmac,die_area_um2,5.72541e+06
usmac,die_aspect,1.6
usmac,excepted_endpoints,16
usmac,exceptions,6
usmac,hold_slack_ns,0.072573
usmac,max_delays_ns,8.138
usmac,period_ns,8.138
usmac,power_mw,143.923
usmac,setup_slack_ns,-0.188408
usmac,synth_cells,115937
usmac,timed_endpoints,52760
usmac,wire_length_um,7.7464e+06
