name,figure,value
acl_slice,bench_key_interval_cycles,3.999
acl_slice,bench_key_to_request_cycles,8
acl_slice,bench_response_to_request_cycles,5
acl_slice,cell_area_um2,4770.63
acl_slice,core_area_um2,21066.4
acl_slice,die_area_um2,22342.2
acl_slice,excepted_endpoints,0
acl_slice,exceptions,2
acl_slice,hold_slack_ns,0.002963
acl_slice,period_ns,1
acl_slice,power_mw,54.3143
acl_slice,setup_slack_ns,0.010476
acl_slice,synth_cells,28329
acl_slice,timed_endpoints,26072
acl_slice,wire_length_um,240740
acl_top,bench_key_interval_cycles,3.999
acl_top,bench_key_to_request_cycles,8
acl_top,bench_response_to_request_cycles,5
acl_top,cell_area_um2,9817.22
acl_top,core_area_um2,299062
acl_top,die_area_um2,304200
acl_top,excepted_endpoints,489
acl_top,exceptions,12
acl_top,hold_slack_ns,0.005483
acl_top,max_delays_ns,12.8
acl_top,period_ns,1
acl_top,power_mw,492.409
acl_top,setup_slack_ns,-0.039185
acl_top,synth_cells,38777
acl_top,timed_endpoints,54337
acl_top,wire_length_um,2.08705e+06
