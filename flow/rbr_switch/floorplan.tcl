# Transfer switch floorplan

# Create the outline, tracks and taps
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
make_flow_tracks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Face each port's switch-side pins. Every switch pin takes the layer and
# height that its port pin has in the top, so the wires across the station
# channel run straight. Global ports sit in the north row and local ports in
# the south row, the cw ports on the west and the ccw ports on the east.
foreach {instance side} {u_port_gcw west u_port_lcw west u_port_gccw east u_port_lccw east} {
  set pins {}
  set slots {}
  foreach {port_pin switch_pin} [switch_side_pins [dict get $port_index $instance]] slot [switch_side_slots] {
    if {$switch_pin eq ""} continue
    lassign $slot position layer
    lassign [port_to_top $instance $port_width $position] x y
    lappend pins $switch_pin
    lappend slots [list [format %.3f [expr {$y - $switch_y}]] $layer]
  }
  place_edge_pins $pins $side $slots
}

# Place clk and the control pins at the middle of the north edge
set control {clk rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
set middle [expr {$switch_width / 2}]
set slots [pin_slots M5 [expr {$middle - 0.4 * [llength $control]}] [expr {$middle + 0.4 * [llength $control]}] 8]
place_edge_pins $control north [lrange $slots 0 [expr {[llength $control] - 1}]]
check_pins_placed

# Build the power grid
build_partition_grid
