# Placement sign-in checks

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
set_thread_count $::env(OPENROAD_THREADS)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Read the placed database
read_platform_lefs
source $flow_dir/$design/setup.tcl
read_corner_libraries {slow fast}
read_db $build_dir/$stage.odb

# Read the constraints and catch every name that matches nothing. OpenSTA only
# warns (STA-0324 and its kind) and goes on, so the messages are counted here.
set sdc_log $build_dir/reports/$stage.sdc_read.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC_FILE)
sta::redirect_file_end
set handle [open $sdc_log]
set sdc_messages [read $handle]
close $handle
set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches no|No match} $line]} {
    fail "constraint matches nothing: $line"
    incr unmatched
  }
}
puts "constraints read, $unmatched unmatched names"

# Find unconstrained endpoints and other setup faults
set setup_log $build_dir/reports/$stage.check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $setup_log]
set setup_lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $setup_lines {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}
puts "check_setup reported [llength [lsearch -all -inline -not $setup_lines {}]] lines"

# Hold every macro inside the core, on the grid, upright and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[lsearch {R0 R180 MX MY} [$inst getOrient]] < 0} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] % 4 != 0 || [$box yMin] % 4 != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# Check that every supply pin is on its supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
}
puts "$supply_pins supply pins checked"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    fail "power grid of $net: $result"
  }
}

if {[llength $failures] > 0} {
  puts "PLACEMENT CHECKS FAIL: [llength $failures] faults"
  exit 1
}
puts "PLACEMENT CHECKS PASS"
exit 0
