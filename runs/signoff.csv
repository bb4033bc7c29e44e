name,figure,value
flow_cache,bench_desc_per_cycle_hits,1
flow_cache,bench_desc_per_cycle_new2,0.9696
flow_cache,bench_result_latency_cycles,9
flow_cache,cell_area_um2,19458.6
flow_cache,core_area_um2,82629.2
flow_cache,die_area_um2,85166.6
flow_cache,excepted_endpoints,816
flow_cache,exceptions,20
flow_cache,hold_slack_ns,0.000913
flow_cache,max_delays_ns,13.5
flow_cache,period_ns,1
flow_cache,power_mw,158.849
flow_cache,setup_slack_ns,0.005453
flow_cache,synth_cells,121954
flow_cache,timed_endpoints,147055
flow_cache,wire_length_um,1.66818e+06
flow_cache_revb,bench_desc_per_cycle_hits,1
flow_cache_revb,bench_desc_per_cycle_new2,0.9696
flow_cache_revb,bench_result_latency_cycles,9
flow_cache_revb,cell_area_um2,19795.8
flow_cache_revb,core_area_um2,75009
flow_cache_revb,die_area_um2,77449.6
flow_cache_revb,excepted_endpoints,816
flow_cache_revb,exceptions,20
flow_cache_revb,hold_slack_ns,-0.003065
flow_cache_revb,max_delays_ns,13.5
flow_cache_revb,period_ns,1
flow_cache_revb,power_mw,159.375
flow_cache_revb,setup_slack_ns,0.005395
flow_cache_revb,synth_cells,121954
flow_cache_revb,timed_endpoints,147055
flow_cache_revb,wire_length_um,1.69033e+06
