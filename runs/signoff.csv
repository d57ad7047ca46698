name,figure,value
rbr_port,bench_port_payload_gbps,272
rbr_port,bench_through_latency_cycles,3
rbr_port,bench_transfer_flits_per_cycle,4
rbr_port,bench_transfer_latency_cycles,10
rbr_port,cell_area_um2,1871.11
rbr_port,core_area_um2,6011.98
rbr_port,die_area_um2,6215.62
rbr_port,excepted_endpoints,0
rbr_port,exceptions,2
rbr_port,hold_slack_ns,-0.004739
rbr_port,period_ns,0.941
rbr_port,power_mw,60.7791
rbr_port,setup_slack_ns,-0.022407
rbr_port,synth_cells,6397
rbr_port,timed_endpoints,11586
rbr_port,wire_length_um,128708
rbr_switch,bench_port_payload_gbps,272
rbr_switch,bench_through_latency_cycles,3
rbr_switch,bench_transfer_flits_per_cycle,4
rbr_switch,bench_transfer_latency_cycles,10
rbr_switch,cell_area_um2,1541.94
rbr_switch,core_area_um2,4688.39
rbr_switch,die_area_um2,4924.97
rbr_switch,excepted_endpoints,0
rbr_switch,exceptions,2
rbr_switch,hold_slack_ns,0.001895
rbr_switch,period_ns,0.941
rbr_switch,power_mw,10.9997
rbr_switch,setup_slack_ns,-0.008334
rbr_switch,synth_cells,7722
rbr_switch,timed_endpoints,7988
rbr_switch,wire_length_um,159255
