name,figure,value
crossbar,bench_gbps_per_port,230.42
crossbar,bench_head_latency_cycles,8
crossbar,cell_area_um2,1554.07
crossbar,core_area_um2,4501.28
crossbar,die_area_um2,4581.77
crossbar,excepted_endpoints,0
crossbar,exceptions,1
crossbar,hold_slack_ns,-0.011247
crossbar,period_ns,1.111
crossbar,power_mw,4.63228
crossbar,setup_slack_ns,-0.016197
crossbar,synth_cells,8335
crossbar,timed_endpoints,8888
crossbar,wire_length_um,72033
