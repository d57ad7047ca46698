# Ring port settings

source $flow_dir/lib/strip.tcl

# Outline
set die_area [list 0 0 $port_width $port_height]
set core_margin_x 0.756
set core_margin_y 0.54
set core_area [list $core_margin_x $core_margin_y \
  [expr {$port_width - $core_margin_x}] [expr {$port_height - $core_margin_y}]]

# SRAM line and pass path
set sram_west_rows 0.0
set sram_channel 8.0
set place_stage_columns 1
set p_in_column_east 20.5
set p_in_column_width 3.7

# Power grid. The rows' M5 straps stand 1.8 um apart. At 5.4 um the
# rails' via stacks and straps dropped 1.2 to 1.6% in the analysis of the
# placed port at 58 mW, at 2.7 um 0.66%, and at 1.8 um 0.34%.
set m5_strap_pitch 1.8

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Placement and scan
set place_density 0.62
set placement_modes {-timing_driven -routability_driven}
set feedthrough_ports {}
set scan_stitching stitch_partition_chains

# Cut the port's flops 57.2 to 42.8 between its chains. At the top, chains 1
# and 3 carry one of the switch's two 708-flop chains behind port chain 1, and
# the top's own 2,900 or so flops fill the other six. With an even cut the
# chains came out 14% apart.
set scan_chain_shares {0.572 0.428}

# End the ECO's setup repair 5 ps short of zero. Sign-off read pass_clear to
# ring_out_flit[278] at -1.8 ps where the ECO had left +1.8 ps (runs 34,
# 38 and 41).
set eco_final_setup_margin 5
