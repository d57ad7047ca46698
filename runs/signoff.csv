name,figure,value
rbr_switch,bench_port_payload_gbps,272
rbr_switch,bench_transfer_flits_per_cycle,4
rbr_switch,cell_area_um2,1541.35
rbr_switch,core_area_um2,4688.39
rbr_switch,die_area_um2,4924.97
rbr_switch,excepted_endpoints,0
rbr_switch,exceptions,2
rbr_switch,hold_slack_ns,-0.009354
rbr_switch,period_ns,0.941
rbr_switch,power_mw,11.0019
rbr_switch,setup_slack_ns,-0.029183
rbr_switch,synth_cells,7722
rbr_switch,timed_endpoints,7988
rbr_switch,wire_length_um,159281
