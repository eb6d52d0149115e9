name,figure,value
crossbar,bench_gbps_per_port,230.42
crossbar,bench_head_latency_cycles,8
crossbar,cell_area_um2,1583.81
crossbar,core_area_um2,4501.28
crossbar,die_area_um2,4581.77
crossbar,excepted_endpoints,0
crossbar,exceptions,1
crossbar,hold_slack_ns,0.005115
crossbar,period_ns,1.111
crossbar,power_mw,4.68411
crossbar,setup_slack_ns,7e-06
crossbar,synth_cells,8335
crossbar,timed_endpoints,8888
crossbar,wire_length_um,72608.9
crossbar-eco,bench_gbps_per_port,230.42
crossbar-eco,bench_head_latency_cycles,8
crossbar-eco,cell_area_um2,1602.2
crossbar-eco,core_area_um2,4501.28
crossbar-eco,die_area_um2,4581.77
crossbar-eco,excepted_endpoints,0
crossbar-eco,exceptions,1
crossbar-eco,hold_slack_ns,0.000913
crossbar-eco,period_ns,1.111
crossbar-eco,power_mw,4.69777
crossbar-eco,setup_slack_ns,0.002028
crossbar-eco,synth_cells,8335
crossbar-eco,timed_endpoints,8888
crossbar-eco,wire_length_um,72899.9
ingress,bench_gbps_per_port,230.42
ingress,bench_head_latency_cycles,8
ingress,cell_area_um2,4229.45
ingress,core_area_um2,9347
ingress,die_area_um2,9561.21
ingress,excepted_endpoints,0
ingress,exceptions,2
ingress,hold_slack_ns,0.00887
ingress,period_ns,1.111
ingress,power_mw,76.7446
ingress,setup_slack_ns,-0.066736
ingress,synth_cells,22846
ingress,timed_endpoints,16982
ingress,wire_length_um,254771
quad,bench_gbps_per_port,230.42
quad,bench_head_latency_cycles,8
quad,cell_area_um2,3314.97
quad,core_area_um2,70172
quad,die_area_um2,70432.9
quad,excepted_endpoints,72
quad,exceptions,6
quad,hold_slack_ns,-0.080571
quad,max_delays_ns,11.111
quad,period_ns,1.111
quad,power_mw,320.684
quad,setup_slack_ns,-0.080924
quad,synth_cells,19200
quad,timed_endpoints,19039
quad,wire_length_um,382060
