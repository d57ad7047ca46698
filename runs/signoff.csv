name,figure,value
rbr_port,bench_port_payload_gbps,272
rbr_port,bench_through_latency_cycles,3
rbr_port,bench_transfer_flits_per_cycle,4
rbr_port,bench_transfer_latency_cycles,10
rbr_port,cell_area_um2,1694.52
rbr_port,core_area_um2,4520.67
rbr_port,die_area_um2,4695.58
rbr_port,excepted_endpoints,0
rbr_port,exceptions,1
rbr_port,hold_slack_ns,0.007991
rbr_port,period_ns,0.941
rbr_port,power_mw,60.3195
rbr_port,setup_slack_ns,0.010001
rbr_port,synth_cells,6395
rbr_port,timed_endpoints,14007
rbr_port,wire_length_um,123282
rbr_switch,bench_port_payload_gbps,272
rbr_switch,bench_through_latency_cycles,3
rbr_switch,bench_transfer_flits_per_cycle,4
rbr_switch,bench_transfer_latency_cycles,10
rbr_switch,cell_area_um2,1318.09
rbr_switch,core_area_um2,2768.86
rbr_switch,die_area_um2,2914.83
rbr_switch,excepted_endpoints,0
rbr_switch,exceptions,1
rbr_switch,hold_slack_ns,0.013107
rbr_switch,period_ns,0.941
rbr_switch,power_mw,9.81127
rbr_switch,setup_slack_ns,0.008487
rbr_switch,synth_cells,7722
rbr_switch,timed_endpoints,9408
rbr_switch,wire_length_um,138668
whitney_rbr,bench_port_payload_gbps,272
whitney_rbr,bench_through_latency_cycles,3
whitney_rbr,bench_transfer_flits_per_cycle,4
whitney_rbr,bench_transfer_latency_cycles,10
whitney_rbr,cell_area_um2,2274.6
whitney_rbr,core_area_um2,36533.3
whitney_rbr,die_area_um2,36995.1
whitney_rbr,excepted_endpoints,0
whitney_rbr,exceptions,1
whitney_rbr,hold_slack_ns,0.007555
whitney_rbr,period_ns,0.941
whitney_rbr,power_mw,262.3
whitney_rbr,setup_slack_ns,4.9e-05
whitney_rbr,synth_cells,12678
whitney_rbr,timed_endpoints,23992
whitney_rbr,wire_length_um,299851
