# Transfer switch settings

source $flow_dir/lib/strip.tcl

# Outline
set die_area [list 0 0 $switch_width $switch_height]
set core_margin_x 0.756
set core_margin_y 0.54
set core_area [list $core_margin_x $core_margin_y \
  [expr {$switch_width - $core_margin_x}] [expr {$switch_height - $core_margin_y}]]

# Power grid. The rows' M5 straps stand 2.7 um apart. At 5.4 um the
# analysis of the placed switch at 8.8 mW dropped 0.86%, at 3.6 um 0.40% and
# at 2.7 um 0.29%.
set m5_strap_pitch 2.7

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Placement and scan
set place_density 0.60
set placement_modes {-timing_driven -routability_driven}
set feedthrough_ports {}
set scan_stitching stitch_partition_chains

# Leave the detailed route's last markers to the ECO stage's route. In run 37
# the route held one M3 short between VDD and xout_flit[90] at the west edge
# from its 15th round to its 24th, and the route after mirroring the output
# buffer output2517 stopped with "checkConnectivity break, net xout_flit[90]"
# and a segmentation fault in its second round.
set route_mirror_attempts 0
