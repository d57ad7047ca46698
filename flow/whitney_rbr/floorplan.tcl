# Whitney-RBR top floorplan

# Create the outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
make_flow_tracks

# Place the five partitions in their contexts
foreach inst [get_cells -filter "ref_name == rbr_port || ref_name == rbr_switch" *] {
  set name [get_full_name $inst]
  lassign [dict get $contexts $name] x y orientation
  log_step "place $name at $x $y $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Block M6 inside each partition, within the ring that its abstract keeps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
set inset [expr {round($partition_ring * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeregfile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
}

# Cut rows around the partitions and insert taps
set partition_halo 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Return the partition pin that a top port connects to
proc facing_iterm {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "$port reaches no partition"
}

proc iterm_layer {iterm} {
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [[$box getTechLayer] getName]
}

proc iterm_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Place each port facing its partition pin, on the same layer and track
proc place_facing_pins {ports side} {
  set slots {}
  foreach port $ports {
    set iterm [facing_iterm $port]
    lassign [iterm_center $iterm] x y
    lappend slots [list [format %.3f [expr {$side in {west east} ? $y : $x}]] [iterm_layer $iterm]]
  }
  place_edge_pins $ports $side $slots
}

# Order ring outputs so that their wires do not cross between the partition
# pins and the die edge. Ports come back sorted by the position of their
# partition pins along the given axis.
proc sort_by_facing {ports axis} {
  set keyed [lmap port $ports {list [lindex [iterm_center [facing_iterm $port]] $axis] $port}]
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# Place the global ring inputs on the short edges facing their ports
place_facing_pins [ring_pins gcw_in] west
place_facing_pins [ring_pins gccw_in] east

# Place the global ring outputs at the north band's height. The clockwise
# return path leaves on the east edge and the counterclockwise one on the
# west, and the wire that turns lowest in the band comes from the port pin
# nearest to that edge.
set band_slots [pin_slots {M4 M6} [expr {$band_y + 1.0}] [expr {$die_height - 1.0}]]
set outputs [sort_by_facing [ring_pins gcw_out] 0]
place_edge_pins [lreverse $outputs] east [spread_slots $band_slots [llength $outputs]]
set outputs [sort_by_facing [ring_pins gccw_out] 0]
place_edge_pins $outputs west [spread_slots $band_slots [llength $outputs]]

# Place the local ring outputs on the south edge under their ports
place_facing_pins [ring_pins lcw_out] south
place_facing_pins [ring_pins lccw_out] south

# Place the local ring inputs in the end margins of the south row. Their
# wires rise through the margin and turn into the port's outer side, the
# highest turn nearest to the die edge.
set inputs [lreverse [sort_by_facing [ring_pins lcw_in] 1]]
set slots [pin_slots {M3 M5 M7} 0.6 [expr {$west_margin - 0.6}]]
place_edge_pins $inputs south [spread_slots $slots [llength $inputs]]
set inputs [sort_by_facing [ring_pins lccw_in] 1]
set slots [pin_slots {M3 M5 M7} [expr {$die_width - $west_margin + 0.6}] [expr {$die_width - 0.6}]]
place_edge_pins $inputs south [spread_slots $slots [llength $inputs]]

# Place the north edge: clk at the middle, the AHB-Lite interface and irq
# around it, over the switch, and the coordinator wires, straps, reset and
# scan above the east port. Before reads took a wait state, the
# address-phase read path ran from the address pins to the read words of
# every port's counters, whose east half sits in the east band. With the
# AHB-Lite pins above the west port (run 36) that path reached some 200 um
# to the far east counters and was the worst setup path, ahb_haddr[5] to
# u_regs.u_counters.port_word[71] at -48.9 ps after the repair at global
# route. From the middle the farthest counters of either band lie some 125 um
# away, and the pin stage of the write and the read value of the west band's
# block sit at the band's east end, next to the pins.
proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins $name\[$bit\]
  }
  return $pins
}
set ahb [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hwdata 32] ahb_hready ahb_hreadyout [bus ahb_hrdata 32] ahb_hresp irq]
set control [concat [bus ig_req 4] [bus ig_inhibit 4] rst_n por_n [bus strap_ring_id 3] strap_side \
  scan_en [bus scan_in 8] [bus scan_out 8]]
set middle [expr {$die_width / 2}]
set clk_slot [lindex [pin_slots M5 $middle [expr {$middle + 0.1}]] 0]
place_edge_pins clk north [list $clk_slot]
foreach group [list $ahb $control] center [list $middle [expr {$east_port_x + $port_width / 2}]] {
  set half_span [expr {0.192 * [llength $group]}]
  set slots [pin_slots {M5 M7} [expr {$center - $half_span}] [expr {$center + $half_span}] 4]
  set slots [lsearch -all -inline -not -exact $slots $clk_slot]
  place_edge_pins $group north [spread_slots $slots [llength $group]]
}
check_pins_placed

# Split the register block between the bands over the two port columns. The
# band over each port carries 285 wires of one global return path, and with
# the whole block over the west port (run 27) global routing overflowed by
# 8,120 there and over the west ports. The event counters of the east ports
# (gccw and lccw), their pre-selected read words and the cells that feed
# only them go to the east band, next to the ports whose event pulses they
# count. AHB-Lite writes reach them from the pin stage a cycle later, and
# reads from their registered read words. The regions are inclusive, so
# repeaters still go anywhere. The eject stations need no region, because
# each sits on the wires between its port's and the switch's pins across a
# station channel.
set block [ord::get_db_block]

# Take synthesis's buffers out of the register block (about 1,560, most of
# them BUFx2), so that the bands below are split on the logic's own loads and
# the placer's repair builds each buffer tree where its loads lie. On the trial
# top of the partitions' 4_cts views, a synthesis buffer of the read address
# decode that fed both bands was placed at x 232 um and the address-phase
# read path into the west read words ran from the pins at x 118 um east to it
# and back west to x 47 um (-90.7 ps after the tree).
set names {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
log_step "removed [llength $names] synthesis buffers of the register block"
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {$die_height - $core_margin}]
proc band_group {name x0 x1} {
  global band_y band_top dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($band_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($band_top * $dbu)}]
  return [odb::dbGroup_create $region $name]
}
set west_group [band_group north_band_west $core_margin $switch_x]
set east_group [band_group north_band_east [expr {$switch_x + $switch_width}] [expr {$die_width - $core_margin}]]

# Find the registers of a kind nearest in the fan-in of a register's D pin.
# Returns their names at the first depth where any is found.
proc nearest_fanin {inst pattern max_depth} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 1} {$depth <= $max_depth} {incr depth} {
    set found {}
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp $pattern [$driver getName]]} {
          lappend found [$driver getName]
        } elseif {![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    if {[llength $found] > 0} {
      return [lsort -unique $found]
    }
    set nets $next
  }
  return {}
}

# Sort the event registers, counters and read words by port. Event registers
# are indexed port * 10 + event and read words (3 - port) * 32 + bit, since
# an unpacked array packs its first element highest. Synthesis
# flattens the forty 32-bit counters into count[a][b], bit a * 256 + b of
# the whole array. Check the names against the fan-in: a counter's own
# event register is nearest in its fan-in, except on the top bits, whose
# carry path reaches it no sooner than the written value's path reaches
# every event register.
proc register_port {name} {
  if {[regexp {^u_regs\.event_q\\?\[([0-9]+)\\?\]} $name -> index]} {
    return [expr {$index / 10}]
  }
  if {[regexp {^u_regs\.u_counters\.count\\?\[([0-9]+)\\?\]\\?\[([0-9]+)\\?\]} $name -> chunk bit]} {
    return [expr {($chunk * 256 + $bit) / 32 / 10}]
  }
  if {[regexp {^u_regs\.u_counters\.port_word\\?\[([0-9]+)\\?\]} $name -> index]} {
    return [expr {3 - $index / 32}]
  }
  return ""
}
set port_of [dict create]
foreach inst [$block getInsts] {
  set port [register_port [$inst getName]]
  if {$port ne ""} {
    dict set port_of [$inst getName] $port
  }
}
foreach kind {counter word} pattern {{^u_regs\.event_q\\?\[} {^u_regs\.u_counters\.count\\?\[}} \
    target {{^u_regs\.u_counters\.count\\?\[} {^u_regs\.u_counters\.port_word\\?\[}} {
  set total 0
  set decided 0
  foreach inst [$block getInsts] {
    if {![regexp $target [$inst getName]]} continue
    incr total
    set ports [lsort -unique [lmap name [nearest_fanin $inst $pattern 12] {dict get $port_of $name}]]
    if {[llength $ports] != 1} continue
    if {$ports != [dict get $port_of [$inst getName]]} {
      error "[$inst getName] is named for port [dict get $port_of [$inst getName]] and fed from port $ports"
    }
    incr decided
  }
  if {$total == 0 || $decided < 0.9 * $total} {
    error "only $decided of $total registers of kind $kind have a single port in their fan-in"
  }
  log_step "$decided of $total registers of kind $kind confirmed in their port by fan-in"
}

# Collect each band's registers, the east ports' in the east and the rest of
# the block's in the west, then every logic cell of the block whose loads all
# lie in one band's set. A cell whose loads lie in both bands, or that drives
# a pin, joins neither group: in run 36 such cells, the read address decode
# among them, were held in the west band and the address-phase read path ran
# from the pins over the switch west to the decode's buffer at x 38 um and
# back east to the east counters' read words at x 214 um (-17.1 ps after the
# tree on the trial top of the partitions' 4_cts views).
set sets [dict create east {} west {}]
set block_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_regs\.|obs_threshold|rtt_|ig_threshold|irq)} $name]} continue
  if {[dict exists $port_of $name] && [dict get $port_of $name] % 2 == 1} {
    dict set sets east $name 1
  } elseif {[[$inst getMaster] isSequential]} {
    dict set sets west $name 1
  } else {
    lappend block_cells $inst
  }
}
set east_registers [dict size [dict get $sets east]]
set west_registers [dict size [dict get $sets west]]
proc drives_only {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      incr loads
      if {![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}
for {set pass 0} {$pass < 40} {incr pass} {
  set added 0
  set remaining {}
  foreach inst $block_cells {
    set band ""
    foreach side {east west} {
      if {[drives_only $inst [dict get $sets $side]]} {
        set band $side
        break
      }
    }
    if {$band ne ""} {
      dict set sets $band [$inst getName] 1
      incr added
    } else {
      lappend remaining $inst
    }
  }
  set block_cells $remaining
  if {$added == 0} break
}
foreach name [dict keys [dict get $sets east]] {
  $east_group addInst [$block findInst $name]
}
foreach name [dict keys [dict get $sets west]] {
  $west_group addInst [$block findInst $name]
}
log_step "north band west holds [llength [$west_group getInsts]] cells ($west_registers registers),\
  east [llength [$east_group getInsts]] ($east_registers registers); [llength $block_cells] cells\
  that feed both bands or a pin are free"

# Place each column's configuration copy in the middle channel, between the
# control pins of its two ports, and fix it there. Left to the placer, the
# east copy sat in the north band next to the register block, 250 um from the
# east ports, and its paths into them missed by 359 ps at global route. A
# placement region in the 4 um channel made the global placer diverge
# (GPL-0304).
proc row_instances {row} {
  set box [$row getBBox]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set other [$inst getBBox]
    if {[$inst getPlacementStatus] ne "NONE" && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
        && [$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
      lappend found [list [$other xMin] [$other xMax]]
    }
  }
  return $found
}

proc place_in_channel {insts middle_x bottom top} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] < $middle_x && [$box xMax] > $middle_x} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    error "no row in the middle channel at x [expr {$middle_x / 1000.0}] um"
  }
  set site [[lindex $rows 0] getSite]
  set pitch [$site getWidth]
  set taken_in [dict create]
  foreach row $rows {
    dict set taken_in $row [row_instances $row]
  }
  set queue $insts
  set spread 0
  while {[llength $queue] > 0 && $spread < 400} {
    foreach row $rows {
      if {[llength $queue] == 0} break
      set box [$row getBBox]
      set taken [dict get $taken_in $row]
      foreach side {1 -1} {
        if {[llength $queue] == 0} break
        set inst [lindex $queue 0]
        set width [[$inst getMaster] getWidth]
        set x [expr {$middle_x + $side * $spread * 4 * $pitch}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch}]
        set clear 1
        foreach span $taken {
          lassign $span low high
          if {$x < $high + $pitch && $x + $width + $pitch > $low} {
            set clear 0
            break
          }
        }
        if {!$clear || $x < [$box xMin] || $x + $width > [$box xMax]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [list $x [expr {$x + $width}]]
        dict set taken_in $row $taken
        set queue [lrange $queue 1 end]
      }
    }
    incr spread
  }
  if {[llength $queue] > 0} {
    error "[llength $queue] configuration flops found no place in the middle channel"
  }
}

# Place the coordinator's inhibit registers there too, beside the ports that
# they drive (port 0 gcw and 2 lcw west, 1 gccw and 3 lccw east). In the
# north band they missed the ports' 300 ps input budget by 186 ps at global
# route.
set channel_bottom [expr {round(($south_row_y + $port_height) * $dbu)}]
set channel_top [expr {round($north_row_y * $dbu)}]
foreach column {west east} port_x [list $west_port_x $east_port_x] ports {{0 2} {1 3}} {
  set copies {}
  foreach inst [$block getInsts] {
    if {[string match "u_config_${column}.*" [$inst getName]]} {
      lappend copies $inst
    }
  }
  foreach port $ports {
    set inst [$block findInst "ig_inhibit_q\\\[$port\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
      error "no inhibit register for port $port"
    }
    lappend copies $inst
  }
  place_in_channel $copies [expr {round(($port_x + $port_width / 2) * $dbu)}] $channel_bottom $channel_top
  log_step "placed the $column configuration copy and inhibit registers ([llength $copies] cells) in the middle channel"
}

# Feed the east configuration copy through a buffer fixed in the east band,
# at the head of the east station channel. The switch spans the middle
# channel, so a net that reaches both copies cannot run between them there.
# Buffered by repair at placement as one tree, all 40 of them crossed the
# switch (3,773 of global route's overflow).
proc place_on_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set pitch [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + (($x - [$box xMin] + $pitch - 1) / $pitch) * $pitch}] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for [$inst getName]"
}
set buffer_x [expr {round(($switch_x + $switch_width + 1.0) * $dbu)}]
set buffer_y [expr {round(($band_y + 0.54) * $dbu)}]
set split 0
foreach net [$block getNets] {
  set east_pins {}
  set other 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
    }
    if {[string match "u_config_east.*" [[$iterm getInst] getName]]} {
      lappend east_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr other
    }
  }
  # Leave the clock to the tree. Split here, the east copy's registers got
  # a tree of their own behind this buffer, and in run 55 its leaf in the
  # channel between the east ports was clocked 124.5 ps after the mean.
  if {[llength $east_pins] == 0 || $other == 0 || $clock} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $east_pins -buffer_name config_east_buffer_$split \
    -net_name config_east_net_$split
  # Find the new buffer as the driver of the first east load. The list of
  # cells reuses the places of removed cells, so it is not the last one.
  lassign [split [lindex $east_pins 0] /] load_name load_pin
  set inst "NULL"
  foreach iterm [[[[$block findInst $load_name] findITerm $load_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL" || ![string match "config_east_buffer_$split*" [$inst getName]]} {
    error "no buffer config_east_buffer_$split drives [lindex $east_pins 0] after the split of [$net getName]"
  }
  place_on_row $inst $buffer_x [expr {$buffer_y + ($split % 8) * 270}]
  set buffer_x [expr {$buffer_x + ($split % 8 == 7 ? 540 : 0)}]
  incr split
}
log_step "split $split configuration nets between the two copies"

# Give every partition pin tied at the top a tie cell of its own beside it
set ties 0
foreach master {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set tie [odb::dbInst_create $block [$inst getMaster] "tie_[incr ties]"]
      set tie_net [odb::dbNet_create $block "tie_net_$ties"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
}
log_step "gave $ties tied partition pins a tie cell each"

# Keep logic out of the band over the switch, which carries the return paths
set east_channel_x [expr {$switch_x + $switch_width}]
set blockage [odb::dbBlockage_create $block \
  [expr {round($switch_x * $dbu)}] [expr {round($band_y * $dbu)}] \
  [expr {round($east_channel_x * $dbu)}] [expr {round($band_top * $dbu)}]]
$blockage setSoft

# Build the power grid: rails and M5/M6 straps for the top's own rows, M7
# straps that land on every partition M6 strap, and M8 and M9, which carry
# only power. M8 and M9 take the widest strap that the kit allows (2 um, rule
# M9.W.5) at the smallest spacing of wide metal (1 um), VDD and VSS in turn.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m9_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join M7 to the partitions' M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rbr_port rbr_switch} \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# Model each bump as a pad of bump_size on a bump_pitch lattice, VDD and VSS
# staggered by half a pitch across and back by half a pitch along the
# straps. A pad's pin shapes are the pieces of
# its rail's M9 straps that lie under it, since M9 may not be wider than 2 um.
proc add_bump_pins {} {
  global bump_pitch bump_size bump_origin die_width die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m9 [[[ord::get_db] getTech] findLayer M9]
  set half [expr {$bump_size / 2}]
  foreach net_name {VDD VSS} x_shift {0.0 0.5} y_shift {0.0 -0.5} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
    set bumps 0
    lassign $bump_origin x_origin y_origin
    for {set x [expr {$x_origin + $x_shift * $bump_pitch}]} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      for {set y [expr {$y_origin + $y_shift * $bump_pitch}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        set pieces 0
        foreach strap $straps {
          lassign $strap x0 x1
          if {$x0 < round(($x - $half) * $dbu) || $x1 > round(($x + $half) * $dbu)} continue
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $m9 $x0 [expr {round(($y - $half) * $dbu)}] $x1 [expr {round(($y + $half) * $dbu)}]
          $pin setPlacementStatus FIRM
          incr pieces
        }
        if {$pieces < 2} {
          error "the $net_name bump at ($x, $y) covers $pieces M9 straps of its rail"
        }
        incr bumps
      }
    }
    log_step "placed $bumps $net_name bumps"
  }
}
add_bump_pins

# Cut the top's M6 straps back from the partitions' west and east edges. The
# partitions bring their switch-side and ring pins out on M4 and M6 there,
# placed between their own M6 straps, whose rows the top's straps do not
# share. Run to the edges, the top's straps sat 0.1 um from the partitions'
# M6 pins on the same rows, and the detailed route stalled at 244 violations
# (M4 to M6 spacing and shorts beside those pins, all in the station
# channels). The partitions take their supply from the top's M7 straps, and
# the channels' M6 straps keep their vias to the M7 straps further in.
proc trim_straps_at_partitions {layer_name gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap * $dbu)}]
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeregfile* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax] west]
    lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax] east]
  }
  set trimmed 0
  set removed_vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set touched {}
        foreach zone $zones {
          lassign $zone zx0 zy0 zx1 zy1
          if {[$box xMax] > $zx0 && [$box xMin] < $zx1 && [$box yMax] > $zy0 && [$box yMin] < $zy1} {
            lappend touched $zone
          }
        }
        if {[llength $touched] == 0} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq $layer_name || [[$via getTopLayer] getName] eq $layer_name} {
            odb::dbSBox_destroy $box
            incr removed_vias
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        foreach zone $touched {
          lassign $zone zx0 zy0 zx1 zy1 side
          if {$side eq "west"} {
            set x1 [expr {min($x1, $zx0)}]
          } else {
            set x0 [expr {max($x0, $zx1)}]
          }
        }
        if {$x1 > $x0} {
          odb::dbSBox_create $swire [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax] [$box getWireShapeType]
        }
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
  log_step "cut $trimmed $layer_name straps back by [expr {$gap / double($dbu)}] um from the partitions' edges, removed $removed_vias vias"
}
trim_straps_at_partitions M6 1.0
