name,figure,value
memcache,bench_read_hit_latency_cycles,7
memcache,bench_requests_per_cycle,0.882
memcache,bench_requests_per_cycle_alternate,1
memcache,bench_requests_per_cycle_in_step,1
memcache,bench_requests_per_cycle_pairs,1
memcache,bench_requests_per_cycle_random_half,0.882
memcache,bench_requests_per_cycle_random_quarter,0.996
memcache,bench_requests_per_cycle_writes,1
memcache,cell_area_um2,14044.2
memcache,core_area_um2,129189
memcache,die_area_um2,132376
memcache,die_aspect,1.48986
memcache,excepted_endpoints,6738
memcache,exceptions,11
memcache,hold_slack_ns,0.007607
memcache,max_delays_ns,11.2195
memcache,period_ns,1.2195
memcache,power_mw,114.368
memcache,setup_slack_ns,0.08676
memcache,synth_cells,60500
memcache,timed_endpoints,96524
memcache,wire_length_um,2.07037e+06
memcache_eco,bench_read_hit_latency_cycles,7
memcache_eco,bench_requests_per_cycle,0.882
memcache_eco,bench_requests_per_cycle_alternate,1
memcache_eco,bench_requests_per_cycle_in_step,1
memcache_eco,bench_requests_per_cycle_pairs,1
memcache_eco,bench_requests_per_cycle_random_half,0.882
memcache_eco,bench_requests_per_cycle_random_quarter,0.996
memcache_eco,bench_requests_per_cycle_writes,1
memcache_eco,cell_area_um2,14044.2
memcache_eco,core_area_um2,129189
memcache_eco,die_area_um2,132376
memcache_eco,die_aspect,1.48986
memcache_eco,excepted_endpoints,6738
memcache_eco,exceptions,11
memcache_eco,hold_slack_ns,0.007607
memcache_eco,max_delays_ns,11.1765
memcache_eco,period_ns,1.1765
memcache_eco,power_mw,117.08
memcache_eco,setup_slack_ns,0.043761
memcache_eco,synth_cells,60500
memcache_eco,timed_endpoints,96524
memcache_eco,wire_length_um,2.07037e+06
