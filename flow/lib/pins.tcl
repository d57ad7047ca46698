# Pin slots and pin placement

# Offset and pitch of the tracks across each layer, as make_flow_tracks sets them
set track_rules {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.020 0.064} M7 {0.016 0.064}}
set pin_widths {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_depth 0.24

# Make the routing tracks of the platform, with M6 moved by 4 nm. With both
# M4 and M6 a quarter pitch off the origin, no position of a mirrored
# partition puts the pins of both layers on the top's tracks.
proc make_flow_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# Return {position layer} pairs between low and high, ordered by position, on
# every step-th track of each layer
proc pin_slots {layers low high {step 2}} {
  global track_rules
  set slots {}
  foreach layer $layers {
    lassign [dict get $track_rules $layer] offset pitch
    set index [expr {int(ceil(($low - $offset) / $pitch - 1e-6))}]
    while {1} {
      set position [expr {$offset + $index * $pitch}]
      if {$position > $high + 1e-6} break
      lappend slots [list [format %.3f $position] $layer]
      incr index $step
    }
  }
  return [lsort -real -index 0 $slots]
}

# Pick count slots spread evenly over the list
proc spread_slots {slots count} {
  set total [llength $slots]
  if {$count > $total} {
    error "$count pins do not fit in $total slots"
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $slots [expr {int(($index + 0.5) * $total / $count)}]]
  }
  return $picked
}

# Place pins on one edge of the die at the given slots. Empty names skip a slot.
proc place_edge_pins {pins side slots} {
  global pin_widths pin_depth
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set right [expr {double([$die xMax]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]
  foreach pin $pins slot $slots {
    if {$pin eq ""} continue
    lassign $slot position layer
    set width [dict get $pin_widths $layer]
    switch $side {
      west  { set location [list 0 $position]; set size [list $pin_depth $width] }
      east  { set location [list $right $position]; set size [list $pin_depth $width] }
      south { set location [list $position 0]; set size [list $width $pin_depth] }
      north { set location [list $position $top]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# Stop when a pin was left without a place
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] pins unplaced: [lrange $missing 0 9]"
  }
}
