# Clock report of Whitney-RBR

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set clocks $::env(FLAT_CLOCKS)
set partitions $::env(FLAT_PARTITIONS)
set start_time [clock seconds]

set data [open $::env(CLOCK_DATA) w]
proc record {args} {
  global data
  puts $data [join $args "\t"]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc log_step {text} {
  global corner
  puts "== [clock format [clock seconds] -format %H:%M:%S] $corner: $text"
}

proc region {name} {
  global partitions
  set head [lindex [split $name /] 0]
  if {$head in $partitions && [string first / $name] > 0} {
    return $head
  }
  return top
}

record session $corner $mode $clocks

# Read and link the flat design
source [file join [file dirname [info script]] flat_design.tcl]
check_flat_inputs
read_flat_design $partitions
read_flat_parasitics

# Apply the mode's constraints
# The report needs propagated clocks. A partition that the clock does not
# reach is left to the register check below.
if {$clocks ni {propagated partitions}} {
  error "the clock report needs propagated clocks, not $clocks"
}
set clock [apply_flat_constraints $clocks $partitions 0]
record clock [get_full_name $clock] [ps [$clock period]]

# Measure every register's insertion delay
# Use the SDC's own measure, midway between early and late arrival. The
# SRAMs and clock gates are no registers here. Where the top's clock is
# ideal its registers count at 0, as in the paths, because the raw arrival
# there still holds the unbuffered clock gates' delay.
log_step "clock arrival"
set latencies [::clock_arrival::latencies {fakeregfile_64x64}]
set arrivals [dict create]
if {[dict exists $latencies [get_full_name $clock]]} {
  dict for {pin corners} [dict get $latencies [get_full_name $clock]] {
    dict set arrivals [get_full_name [$pin instance]] [lindex [dict values $corners] 0]
  }
}
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set name [get_full_name $instance]
  if {[[$instance cell] name] eq "fakeregfile_64x64" || [dict exists $registers $name]} continue
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
  set id [dict size $registers]
  dict set registers $name $id
  if {$clocks eq "partitions" && [region $name] eq "top"} {
    record register $id 0.0 $name
  } elseif {[dict exists $arrivals $name]} {
    record register $id [ps [dict get $arrivals $name]] $name
  } else {
    record register $id none $name
  }
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

# Registers behind a set of pins
# Keep register data pins of the fanout and register clock pins of the
# fanin, so that a reset net's recovery checks do not count.
proc cone {pins direction} {
  global registers data_pins
  if {![llength $pins]} {
    return {}
  }
  if {$direction eq "fanout"} {
    set found [get_fanout -from $pins -endpoints_only -flat]
  } else {
    set found [get_fanin -to $pins -startpoints_only -flat]
  }
  set ids [dict create]
  foreach pin $found {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name]} continue
    if {$direction eq "fanout" && ![dict exists $data_pins [get_full_name $pin]]} continue
    dict set ids [dict get $registers $name] 1
  }
  return [dict keys $ids]
}

# Trace each partition pin both ways
# An input reaches registers inside from the drivers outside, and an output
# the other way round. Clock pins are left out.
log_step "partition pins"
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set leaves [dict create inside_loads {} inside_drivers {} outside_loads {} outside_drivers {}]
    set is_clock 0
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[get_property $other is_hierarchical]} continue
      if {[sta::is_clock $other]} {
        set is_clock 1
      }
      set side [expr {[string match $partition/* [get_full_name $other]] ? "inside" : "outside"}]
      if {[$other is_driver]} {
        dict lappend leaves ${side}_drivers $other
      } elseif {[$other is_load]} {
        dict lappend leaves ${side}_loads $other
      }
    }
    $connected finish
    if {$is_clock} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set inside [cone [dict get $leaves inside_loads] fanout]
      set outside [cone [dict get $leaves outside_drivers] fanin]
    } else {
      set inside [cone [dict get $leaves inside_drivers] fanin]
      set outside [cone [dict get $leaves outside_loads] fanout]
    }
    record cone $partition [get_property $pin name] $direction [join $inside ,] [join $outside ,]
  }
}

# Trace each port of the top
log_step "top ports"
set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
foreach port [get_ports *] {
  if {[get_full_name $port] in $sources} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set inside [cone $port fanout]
  } else {
    set inside [cone $port fanin]
  }
  record cone top [get_full_name $port] $direction [join $inside ,] ""
}

log_step "done in [expr {[clock seconds] - $start_time}] s"
record end
close $data
