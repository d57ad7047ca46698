# Flat design of Whitney-RBR for sta sessions

# Check the inputs
proc check_flat_inputs {} {
  foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)] {
    if {![file isfile $file]} {
      error "missing input $file"
    }
  }
  foreach {path file} $::env(FLAT_SPEF) {
    if {![file isfile $file]} {
      error "missing parasitics $file"
    }
  }
}

# Cells inside a partition that its clock pins drive
proc partition_clock_roots {partition} {
  set roots {}
  foreach pin [get_pins $partition/*] {
    set net [$pin net]
    if {$net eq "NULL" || [get_property $pin direction] ne "input"} continue
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![get_property $other is_hierarchical] && [string match $partition/* [get_full_name $other]]
          && [sta::is_clock $other]} {
        lappend roots $other
      }
    }
    $connected finish
  }
  return $roots
}

# Read the corner's views and link the three netlists
# Drop the warnings that the ASAP7 views give on every read, because they
# would fill the log. They concern the output timing groups and the fast
# SIMPLE RVT view, a later release whose XOR arcs differ from the slow one's.
proc read_flat_design {partitions} {
  suppress_msg 1212 1140 1111
  log_step "reading [llength $::env(FLAT_LIBERTY)] Liberty files"
  foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
  }
  log_step "linking"
  foreach file $::env(FLAT_NETLISTS) {
    read_verilog $file
  }
  link_design whitney_rbr
  foreach partition $partitions {
    if {[llength [get_cells -quiet $partition]] != 1} {
      error "no partition instance $partition"
    }
  }
}

# Read the parasitics
# Read the top's own file first. OpenSTA clears a net's parasitics when the
# top-level file names it, and a partition file adds its part to the net of
# the parent, so a partition read first would lose every net that crosses
# its boundary.
proc read_flat_parasitics {} {
  foreach {path file} $::env(FLAT_SPEF) {
    log_step "reading [file tail $file] [expr {$path eq "" ? "at the top" : "into $path"}]"
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}

# Read OpenSTA's annotation report
proc parasitic_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set partial [dict create]
  set counts {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      lappend counts $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      lappend counts $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      dict set partial $driver {}
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      dict lappend partial $driver $load
    } elseif {[string trim $line] ne ""} {
      error "unreadable line in the parasitic annotation report: $line"
    }
  }
  if {[llength $counts] != 2 || [lindex $counts 0] != [llength $unannotated]
      || [lindex $counts 1] != [dict size $partial]} {
    error "the parasitic annotation report gives counts $counts for [llength $unannotated] and\
      [dict size $partial] listed drivers"
  }
  return [list $unannotated $partial]
}

# Count the loads of a driver's flat net
proc driver_load_count {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set term [$pin term]
    if {$term ne "NULL"} {
      set net [$term net]
    }
  }
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      incr count
    }
  }
  $connected finish
  return $count
}

# Name the kind of a driver without a load
proc loadless_kind {pin macros} {
  if {[$pin is_top_level_port]} {
    return input_port
  }
  set instance [$pin instance]
  if {[get_property $instance ref_name] in $macros} {
    return macro_output
  }
  if {[regexp {^clkload\d+$} [get_property $instance name]]} {
    return clock_load
  }
  return other
}

# Check that every driver has parasitics
# Give a driver that no SPEF annotates and that drives no load a pi model of
# zero. The layout has no wire there, so the extraction writes no net: the
# open outputs of the clock tree's dummy loads, unread SRAM outputs and
# unread top inputs. A driver with a load and no parasitics stays listed.
proc check_flat_annotation {macros} {
  lassign [parasitic_annotation] unannotated partial
  set result [dict create found [llength $unannotated] found_partial [dict size $partial] \
    loadless {} loaded {} partial $partial]
  foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "the annotation report names $name, which is no pin"
    }
    set loads [driver_load_count $pin]
    if {$loads > 0} {
      dict lappend result loaded [list $name $loads]
      continue
    }
    dict lappend result loadless [list [loadless_kind $pin $macros] $name]
    foreach edge {rise fall} {
      sta::set_pi_model_cmd $pin $edge all 0.0 0.0 0.0
    }
  }

  # Count again after the zero wires
  lassign [parasitic_annotation] unannotated partial
  dict set result left [llength $unannotated]
  dict set result left_partial [dict size $partial]
  return $result
}

# Count the top's port budgets from the mean clock arrival of the top's own
# registers, as the top's sign-off does, where the partitions are macros
# whose registers it does not see. Flat, at_mean_arrival would take the mean
# of every register of the three levels and the SRAMs' clock pins, and move
# every top input and output budget by the difference. In the flat run of
# run 49, hold from ahb_hwdata and the straps into top registers read -12.0
# ps, where the top's sign-off passed the same paths at +7.9 ps or better.
# The SDC sources the sign-off command's sdc.tcl, which defines the measure
# afresh, so the measure is wrapped each time that file has been sourced.
proc top_registers_only {command code result operation} {
  if {$code != 0 || [file tail [lindex $command end]] ne "sdc.tcl"} return
  if {[info commands ::clock_arrival::latencies_of_all] ne ""} {
    rename ::clock_arrival::latencies_of_all ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_of_all
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept [dict create]
    set dropped 0
    dict for {clock pins} [latencies_of_all $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        if {[string first / $name] > 0 && [lindex [split $name /] 0] in $::flat_reference_partitions} {
          incr dropped
          continue
        }
        dict set kept $clock $pin $corners
      }
    }
    if {$dropped == 0} {
      error "the measure of the top's registers found no partition register to leave out"
    }
    return $kept
  }
}

# Apply the mode's constraints and return the clock
# Mark the tree as built before the SDC, so that at_mean_arrival propagates
# the clock and counts the port budgets from the registers' mean arrival.
# With the clocks propagated from the partitions' clock pins, drop the clock
# port's driving cell, because alone on the placed top's unbuffered clock net
# it would put several ns of delay and slew in front of every partition tree.
# No SDC command removes a driving cell, so the cell is set to NULL. The top's
# own registers stay ideal. A partition that the clock does not reach is an
# error where require_roots is 1.
proc apply_flat_constraints {clocks partitions require_roots} {
  log_step "reading [file tail $::env(FLAT_SDC)]"
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
    set ::flat_reference_partitions $partitions
    trace add execution source leave top_registers_only
  }
  read_sdc $::env(FLAT_SDC)
  if {$clocks eq "propagated"} {
    trace remove execution source leave top_registers_only
    if {[info commands ::clock_arrival::latencies_of_all] eq ""} {
      error "[file tail $::env(FLAT_SDC)] did not source the sign-off command's sdc.tcl"
    }
    rename ::clock_arrival::latencies ""
    rename ::clock_arrival::latencies_of_all ::clock_arrival::latencies
    foreach {name pin} [array get ::clock_arrival::chosen] {
      log_step "port budgets count from [lindex [split $name ,] 1]"
    }
  }
  if {[llength [all_clocks]] != 1} {
    error "expected one clock, found [llength [all_clocks]]"
  }
  set clock [lindex [all_clocks] 0]
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  if {$clocks eq "partitions"} {
    foreach source [get_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]] {
      foreach edge {rise fall} {
        foreach side {min max} {
          sta::set_drive_cell_cmd NULL NULL $source NULL 0 0 NULL $edge $side
        }
      }
      set_input_transition 0 $source
    }
    foreach partition $partitions {
      set roots [partition_clock_roots $partition]
      if {[llength $roots]} {
        set_propagated_clock $roots
      } elseif {$require_roots} {
        error "the clock reaches no pin of $partition"
      }
    }
  }
  return $clock
}
