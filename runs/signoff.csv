name,figure,value
memcache,bench_read_hit_latency_cycles,7
memcache,bench_requests_per_cycle,0.8
memcache,cell_area_um2,13393.1
memcache,core_area_um2,129189
memcache,die_area_um2,132376
memcache,die_aspect,1.48986
memcache,excepted_endpoints,6712
memcache,exceptions,11
memcache,hold_slack_ns,0.007048
memcache,max_delays_ns,11.2195
memcache,period_ns,1.2195
memcache,power_mw,112.607
memcache,setup_slack_ns,0.086989
memcache,synth_cells,58198
memcache,timed_endpoints,91296
memcache,wire_length_um,2.01862e+06
memcache_eco,bench_read_hit_latency_cycles,7
memcache_eco,bench_requests_per_cycle,0.8
memcache_eco,cell_area_um2,13393.1
memcache_eco,core_area_um2,129189
memcache_eco,die_area_um2,132376
memcache_eco,die_aspect,1.48986
memcache_eco,excepted_endpoints,6712
memcache_eco,exceptions,11
memcache_eco,hold_slack_ns,0.007048
memcache_eco,max_delays_ns,11.1765
memcache_eco,period_ns,1.1765
memcache_eco,power_mw,115.22
memcache_eco,setup_slack_ns,0.043989
memcache_eco,synth_cells,58198
memcache_eco,timed_endpoints,91296
memcache_eco,wire_length_um,2.01862e+06
