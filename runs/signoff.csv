name,figure,value
crossbar,bench_gbps_per_port,230.42
crossbar,bench_head_latency_cycles,8
crossbar,cell_area_um2,1557.16
crossbar,core_area_um2,4501.28
crossbar,die_area_um2,4581.77
crossbar,excepted_endpoints,0
crossbar,exceptions,1
crossbar,hold_slack_ns,0.004891
crossbar,period_ns,1.111
crossbar,power_mw,4.717
crossbar,setup_slack_ns,0.010322
crossbar,synth_cells,8175
crossbar,timed_endpoints,8904
crossbar,wire_length_um,73623.8
crossbar-eco,bench_gbps_per_port,230.42
crossbar-eco,bench_head_latency_cycles,8
crossbar-eco,cell_area_um2,1581.68
crossbar-eco,core_area_um2,4501.28
crossbar-eco,die_area_um2,4581.77
crossbar-eco,excepted_endpoints,0
crossbar-eco,exceptions,1
crossbar-eco,hold_slack_ns,0.001116
crossbar-eco,period_ns,1.111
crossbar-eco,power_mw,4.74752
crossbar-eco,setup_slack_ns,0.008284
crossbar-eco,synth_cells,8175
crossbar-eco,timed_endpoints,8904
crossbar-eco,wire_length_um,74425.5
ingress,bench_gbps_per_port,230.42
ingress,bench_head_latency_cycles,8
ingress,cell_area_um2,4268.91
ingress,core_area_um2,9347
ingress,die_area_um2,9561.21
ingress,excepted_endpoints,0
ingress,exceptions,2
ingress,hold_slack_ns,0.012168
ingress,period_ns,1.111
ingress,power_mw,76.7289
ingress,setup_slack_ns,-0.004824
ingress,synth_cells,23566
ingress,timed_endpoints,17468
ingress,wire_length_um,237861
ingress-eco,bench_gbps_per_port,230.42
ingress-eco,bench_head_latency_cycles,8
ingress-eco,cell_area_um2,4268.91
ingress-eco,core_area_um2,9347
ingress-eco,die_area_um2,9561.21
ingress-eco,excepted_endpoints,0
ingress-eco,exceptions,2
ingress-eco,hold_slack_ns,0.007168
ingress-eco,period_ns,1.111
ingress-eco,power_mw,76.7289
ingress-eco,setup_slack_ns,-0.004824
ingress-eco,synth_cells,23566
ingress-eco,timed_endpoints,17468
ingress-eco,wire_length_um,237861
quad,bench_gbps_per_port,230.42
quad,bench_head_latency_cycles,8
quad,cell_area_um2,3397.23
quad,core_area_um2,70172
quad,die_area_um2,70432.9
quad,excepted_endpoints,68
quad,exceptions,6
quad,hold_slack_ns,0.000874
quad,max_delays_ns,11.111
quad,period_ns,1.111
quad,power_mw,320.808
quad,setup_slack_ns,0.00037
quad,synth_cells,19199
quad,timed_endpoints,19073
quad,wire_length_um,377954
quad-eco,bench_gbps_per_port,230.42
quad-eco,bench_head_latency_cycles,8
quad-eco,cell_area_um2,3446.7
quad-eco,core_area_um2,70172
quad-eco,die_area_um2,70432.9
quad-eco,excepted_endpoints,68
quad-eco,exceptions,6
quad-eco,hold_slack_ns,0.002017
quad-eco,max_delays_ns,11.111
quad-eco,period_ns,1.111
quad-eco,power_mw,321.101
quad-eco,setup_slack_ns,-0.017916
quad-eco,synth_cells,19199
quad-eco,timed_endpoints,19073
quad-eco,wire_length_um,378330
