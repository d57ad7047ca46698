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
  }
  read_sdc $::env(FLAT_SDC)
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
