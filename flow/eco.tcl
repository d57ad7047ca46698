# Timing ECO on the routed design
#
# Repairs slew, setup and hold on the extracted wiring of 5_route.odb
# (5_route.spef, written by extract.tcl in a session of its own) and routes
# again the nets of the cells that the repair adds, resizes or moves. Only
# those cells move, and every other wire stays. On the routed switch, the
# detailed route so started from 427 violations and ended clean in 22 min at 4
# threads, where taking every wire off started it from 5,173 and took 36 min
# at 8.

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/fill.tcl
source $flow_dir/route_access.tcl
set_thread_count $::env(ROUTE_THREADS)
set start_time [clock seconds]

read_platform_lefs
source $flow_dir/$design/setup.tcl
read_corner_libraries {slow fast}
read_db $build_dir/5_route.odb

# Annotate each corner from the SPEF. Extraction annotated in the session
# reached only one of the two corners: the routed switch read +24 ps of setup
# so, and -33 ps from the same wiring read back from SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}

# Read the constraints on the extracted wiring. The SDC takes its port
# budgets from the register nearest the mean clock arrival as it is read
# (at_mean_arrival), and sign-off reads it after the SPEF. Read before the
# SPEF, it chose a register of the top whose late arrival lay 18.5 ps before
# that of sign-off's, and every input path read that much better than at
# sign-off (run 43: -27.7 ps against -46.2 ps on the same wiring).
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Estimate the nets that the repair adds or changes from the placement. With
# no source set, they had no wire at all (EST-0027, wire load models, which
# the platform lacks): run 43's repair read +12.2 ps of setup where the route
# of its changes gave -27.7 ps, the worst through two of its hold buffers on
# ahb_haddr[4], which took 27 and 63 ps at SS on their routed wires. The
# extracted nets keep their SPEF.
est::set_parasitics_src placement
report_timing_summary 5_2_before_eco

# Note each cell's master and place, to find the cells that the repair adds,
# resizes or moves
proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
  }
  return $signatures
}

# Mend the hold misses that repair_timing leaves where setup allows. On the
# routed port it left scan_in[0] to an SI pin at -16.5 ps with 37 ps of
# setup slack, and its buffers went elsewhere. A BUFx2 RVT took 49 to 55 ps
# at the slow corner on the top's global routes, and mends on endpoints with
# less setup slack than that left three scan_in paths of the first routed
# switch 8 ps short of setup: mend only where 60 ps of setup slack remain.
proc mend_hold {rounds} {
  set index 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0]
    if {[llength $paths] == 0} {
      break
    }

    # Read the paths before the first query of a pin, which invalidates them
    set misses {}
    foreach path $paths {
      lappend misses [get_property $path endpoint] [get_property $path slack]
    }
    set mended 0
    foreach {pin hold} $misses {
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < 60.0} continue
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_mend_$index \
        -net_name hold_mend_net_$index
      incr index
      incr mended
    }
    log_step "hold mend round $round: [expr {[llength $misses] / 2}] endpoints, $mended delay buffers"
    if {$mended == 0} {
      break
    }
  }
}

# Give the scan enable a port buffer where the placement left the port net
# on its loads. The sign-off command's electrical check wants every switching
# input to meet one buffer at its pin, and the shift mode times scan_en; the
# placement of run 57's partitions, made before place.tcl freed scan_en ahead
# of buffer_ports, left the switch's port net on 1,420 scan-enable pins' tree.
# Where the port already meets a single buffer this does nothing.
proc buffer_scan_enable_port {cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL"} {
    error "the design has no scan_en port"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUFx|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    log_step "scan_en meets its port buffer [[[lindex $iterms 0] getInst] getName]"
    return
  }
  # Put the buffer at the load nearest to the pin; the ECO legalizes it
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set loads [llength $iterms]
  lassign $nearest distance x y
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name scan_en_port_buffer -net_name scan_en_port_net
  # The resizer may give the port the new net, so look the port's net up again
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "scan_en still meets [llength $iterms] pins after its port buffer went in"
  }
  log_step "scan_en met $loads pins: put [[[lindex $iterms 0] getInst] getName] ($cell) on the port"
}

# Meet hold on the scan enable's tree in the shift mode. The functional SDC
# holds scan_en at 0, so no repair sees its paths; the shift SDC times them
# from the same minimum input delay (0 ps from the mean clock arrival) and
# the same clock. With the case analysis lifted and setup from scan_en set
# aside in this session only (the shift mode's 10 ns period, not the
# functional 941 ps, sets its setup), delay cells go in at the tree's root,
# behind the port buffer, until hold from scan_en keeps margin_ps at the slow
# and the fast corner. The root is where the tree starts, so every branch
# gets the same delay: on run 58's top, the misses (-39.5 ps at SS, -30.2 ps
# at FF in sign-off) were the top's own registers nearest the root, and its
# far branches had 3.2 ns of setup slack in the shift mode.
proc delay_scan_enable {margin_ps max_cells} {
  set block [ord::get_db_block]
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_false_path -setup -from $port
  set added 0
  while {1} {
    set slacks {}
    foreach scene {slow fast} {
      set paths [find_timing_paths -path_delay min -from $port -scenes $scene -group_path_count 1]
      if {[llength $paths] == 0} {
        error "scan_en: no hold path at the $scene corner"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    log_step [format "scan_en hold in the shift mode: %.1f ps at SS, %.1f ps at FF, %d delay cells at the root" \
      {*}$slacks $added]
    if {$slack >= $margin_ps} break
    if {$added == $max_cells} {
      error [format "scan_en hold still %.1f ps after %d delay cells at the root" $slack $added]
    }
    set iterms [[[$block findBTerm scan_en] getNet] getITerms]
    if {[llength $iterms] != 1} {
      error "scan_en has no port buffer to delay behind"
    }
    set buffer [[lindex $iterms 0] getInst]
    set root ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getNet]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$buffer getLocation] x y
    # The first cell drives the root's loads, the later ones one pin each
    set cell [expr {$added == 0 ? "BUFx4f_ASAP7_75t_R" : "HB4xp67_ASAP7_75t_R"}]
    insert_buffer -buffer_cell $cell -net [get_nets [$root getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name scan_en_delay_$added -net_name scan_en_delay_net_$added
    incr added
  }
  unset_path_exceptions -setup -from $port
  set_case_analysis 0 $port
  return $added
}

remove_fillers
set before [cell_signatures]
global_route -start_incremental

buffer_scan_enable_port BUFx4f_ASAP7_75t_R

# Split the nets that break the slew limit on the extracted wiring, where
# the level has a mend for them, before any repair: repair_design estimates
# the nets that it visits from the placement, and the slew mend after it
# (run 58's rounds 2 to 4) no longer saw net5718 at 0.3955 ns.
if {[info procs mend_long_wire_slew] ne ""} {
  mend_long_wire_slew
}

# Repair slew and load first, then setup at the slow corner and hold at the
# fast one. The margins cover the change from this extraction to that of the
# routes laid again below, which moved slack by up to 7 ps on a block of
# this size.
log_step "repair design"
repair_design -slew_margin 5 -cap_margin 5
# With eco_keep_connections set, setup is repaired only by sizes and
# threshold voltages, which keep every net's pins. A pin that the repair
# connects anew on an extracted net (pin swap, buffer, clone) keeps the
# net's old SPEF network, which has no node at that pin, so the timer reads
# that connection with no wire: on run 47's routed top, a pin swap by hand
# moved a read path from -6.6 to +48.3 ps, and its route gave -2.2 ps. The
# same round with moves that keep every connection (side run 51) read
# -1.4 ps and routed to +1.1 ps, where with all moves (run 48) it read
# +9.1 ps and routed to -2.1 ps.
set setup_moves {}
if {[info exists eco_keep_connections] && $eco_keep_connections} {
  set setup_moves {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
  log_step "setup repair by sizes and threshold voltages only"
}
log_step "repair timing"
repair_timing -setup -setup_margin 8 -max_utilization 90 -repair_tns 100 {*}$setup_moves
# Hold buffers go only where setup keeps eco_hold_setup_margin (ps) of slack
# on the estimate, so that the route of the changes cannot take a
# setup-critical path below zero
set hold_setup_margin [expr {[info exists eco_hold_setup_margin] ? $eco_hold_setup_margin : 0}]
repair_timing -hold -hold_margin 8 -setup_margin $hold_setup_margin -max_utilization 90 -max_buffer_percent 40
set final_margin [expr {[info exists eco_final_setup_margin] ? $eco_final_setup_margin : 0}]
repair_timing -setup -setup_margin $final_margin -max_utilization 90 {*}$setup_moves
mend_hold 3
delay_scan_enable 15 6
cap_slvt_share $slvt_share

# Legalize the new and resized cells with every other cell held in place
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [string match "[[$inst getMaster] getName]@*" [dict get $before $name]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set after [cell_signatures]
set changed 0
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    incr changed
  }
}
log_step "the repair added, resized or moved $changed cells"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# Take off any wire still left on the nets of the added, resized and moved
# cells. The incremental global route took all of them off itself on both
# partitions.
set block [ord::get_db_block]
set changed_insts {}
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  lappend changed_insts [$block findInst $name]
}
set destroyed 0
foreach inst $changed_insts {
  incr destroyed [take_wires_off $inst]
}
log_step "took the wires off $destroyed nets"

# Take the wires off the cells beside the changed ones too, where the level
# asks for it (eco_neighbour_reach, in um). On the top, a pin of an untouched
# register beside the repair's cells lost its last access point, and the
# router stopped with DRT-1231 in its third round.
proc take_neighbour_wires_off {insts reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  set done [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      if {![dict exists $rows $y]} continue
      foreach other [dict get $rows $y] {
        if {[dict exists $done $other]} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        dict set done $other 1
        incr count [take_wires_off $other]
      }
    }
  }
  return $count
}
if {[info exists eco_neighbour_reach]} {
  log_step "took the wires off [take_neighbour_wires_off $changed_insts $eco_neighbour_reach] nets beside the changed cells"
}
fill_rows
check_placement -verbose
global_connect

# Route in detail in sessions of their own (flow/eco_route.tcl), on the
# database saved here. A pin without an access point (DRT-1231) stops a
# session; the next one takes the wires off the nets of every cell named so
# far, and routes again from the same database with every other wire kept.
# A second detailed_route in one session starts every net anew (run 62's
# port: 7,842 violations in its first iteration, as in the first route) and
# loses the timing that the repair met.
write_db $build_dir/5_2_eco_placed.odb
set no_access_file $build_dir/eco_no_access.txt
file delete $no_access_file
close [open $no_access_file w]
set sessions 4
for {set session 1} {1} {incr session} {
  log_step "detailed route, session $session"
  set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit -log $build_dir/eco_route_$session.log \
    $flow_dir/eco_route.tcl >@ stdout 2>@ stderr} message options]
  if {!$failed} break
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3} {
    error "detailed route session $session failed: $message"
  }
  if {$session == $sessions} {
    error "pins without access points after $sessions detailed route sessions"
  }
}
log_step "ECO took [expr {[clock seconds] - $start_time}] s"
