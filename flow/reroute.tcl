# Clearing of markers that detailed routing cannot clear by itself
#
# On the port of the fourth floorplan (run 28), detailed routing came down to
# one M2 short between two signal nets beside a power via stack in the dense
# corner of control-pin buffers, and held it there for 40 rounds: every
# round laid the same two pins' wires the same way. A mirrored cell offers
# its pins at other tracks, and it stays on the same sites, so the placement
# stays legal and every other wire stays.

# Read a detailed-route marker report into a list of {type nets layer box},
# with the box in database units. A line that is not understood stops the
# stage, so that no marker is lost.
proc read_route_markers {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set file [open $report r]
  set type ""
  set nets {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      lappend markers [list $type $nets $layer $box]
    } else {
      close $file
      error "reroute: line not understood in $report: $line"
    }
  }
  close $file
  return $markers
}

# Take the wires off every net of a cell, the supplies excepted
proc take_cell_wires_off {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Distance from a cell's outline to a box, in database units
proc box_distance {inst box} {
  lassign $box x0 y0 x1 y1
  set outline [$inst getBBox]
  set dx [expr {max(0, max([$outline xMin] - $x1, $x0 - [$outline xMax]))}]
  set dy [expr {max(0, max([$outline yMin] - $y1, $y0 - [$outline yMax]))}]
  return [expr {max($dx, $dy)}]
}

# For each marker between signal nets, mirror the standard cell of those nets
# that lies nearest the marker, and take the wires off its nets and off the
# nets of every cell within reach_um of the marker. Returns the number of
# cells mirrored; a marker that names no movable cell is logged and left to
# sign-off.
proc mirror_cells_at_markers {report reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  set mirrored 0
  set done [dict create]
  foreach marker [read_route_markers $report] {
    lassign $marker type nets layer box
    set nearest ""
    set nearest_distance ""
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set distance [box_distance $inst $box]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq "" || [dict exists $done [$nearest getName]]} {
      puts "reroute: $type on $layer at $box between {$nets}: no movable signal cell"
      continue
    }
    dict set done [$nearest getName] 1
    set orient [$nearest getOrient]
    if {![dict exists $mirror $orient]} {
      puts "reroute: [$nearest getName] stands $orient, which has no mirror in its row"
      continue
    }
    set location [$nearest getLocation]
    $nearest setOrient [dict get $mirror $orient]
    $nearest setLocation {*}$location
    puts "reroute: $type on $layer between {$nets}: mirrored [$nearest getName] from $orient"
    incr mirrored
    set taken 0
    lassign $box x0 y0 x1 y1
    set near [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    foreach inst [$block getInsts] {
      if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
      if {[box_distance $inst $near] > 0} continue
      incr taken [take_cell_wires_off $inst]
    }
    puts "reroute: took the wires off $taken nets within $reach_um um"
  }
  return $mirrored
}
