# Global route of a placed level

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $::env(OPENROAD_THREADS)

# Read the placement
read_platform_lefs
source $flow_dir/$design/setup.tcl
read_corner_libraries {slow fast}
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
set_flow_rc

# Route globally and keep the congestion map. Ten rounds of rip-up suffice to
# judge a floorplan, and on a congested top each round took 40 s.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
log_step "global route"
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
estimate_parasitics -global_routing
report_timing_summary 4_global_route
