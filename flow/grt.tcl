# Global routing stage

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $::env(OPENROAD_THREADS)
set start_time [clock seconds]

# Read the design with its clock tree
read_platform_lefs
source $flow_dir/$design/setup.tcl
read_corner_libraries {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use

# Route globally with 15% of each layer held back. At the platform's 25%, the
# port overflowed by about 440 above its SRAM line after the tree and hold
# repair, rip-up rounds took 50 s each, and clock leaves detoured by 80 ps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15

# Give the router up to 50 rip-up rounds. At 5, the top's configuration and
# event wires still crossed the north ports on layers that the ports block
# (12,445 overflow after the tree). The 2D router needs more rounds to move
# them into the margins and station channels: with 50, the top routed without
# overflow in 29 s.
set congestion_iterations 50
log_step "global route"
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary 5_1_global_route

# Repair setup and hold on the global routes, then route again from scratch.
# Repair inside an incremental route took over a quarter of an hour on the
# port, where each change rerouted through the congestion above the SRAMs.
log_step "repair on global routes"
# The margins cover the change from global routes to extracted wiring, which
# cost the first routed switch 46 ps of setup and 7 ps of hold.
repair_timing -setup -setup_margin 20 -max_utilization 90 -repair_tns 50
# A level may leave hold to the tree stage and the ECO (grt_hold_repair 0 in
# its setup): on the top, hold repair on global routes added 18 buffers in
# 55 min.
if {![info exists grt_hold_repair] || $grt_hold_repair} {
  repair_timing -hold -hold_margin 15 -max_utilization 90 -max_buffer_percent 40
}
cap_slvt_share $slvt_share
detailed_placement
check_placement -verbose
grt::clear_route_guides
log_step "global route after repair"
global_route -congestion_report_file $report_dir/route_congestion_repaired.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary 5_1_repaired
save_stage 5_1_global_route
log_step "global routing took [expr {[clock seconds] - $start_time}] s"
