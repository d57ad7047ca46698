# Detailed route of the timing ECO, in a session of its own
#
# flow/eco.tcl saves its repaired and legalized database as
# 5_2_eco_placed.odb and runs this script once or more. The nets of the cells
# listed in eco_no_access.txt (one database name a line) lose their wires
# first, so the router lays them anew; every other wire stays. If the router
# stops on a pin without an access point (DRT-1231), the pin's cell is added
# to the list and the session ends with exit code 3, for eco.tcl to start
# another from the same database. Otherwise the session checks every port's
# net against its pin, saves 5_3_eco.odb, extracts it and reports.

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/route_access.tcl
set_thread_count $::env(ROUTE_THREADS)

read_platform_lefs
source $flow_dir/$design/setup.tcl
read_corner_libraries {slow fast}
read_db $build_dir/5_2_eco_placed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Take the wires off the nets of the cells without pin access so far
set no_access_file $build_dir/eco_no_access.txt
set file [open $no_access_file]
set names [split [string trim [read $file]] \n]
close $file
set taken 0
foreach name $names {
  if {$name eq ""} continue
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$no_access_file names $name, which is not a cell of the design"
  }
  incr taken [take_wires_off $inst]
}
log_step "[llength $names] cells without pin access before: took the wires off $taken nets"

proc route_once {} {
  global report_dir no_access_file
  lassign [run_caught {detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1}] \
    failed message text
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set insts [cells_without_access $text]
  if {[llength $insts] == 0} {
    error "DRT-1231 without a pin in the router's messages"
  }
  set file [open $no_access_file a]
  foreach inst $insts {
    puts $file [$inst getName]
    log_step "no access point on a pin of [$inst getName]"
  }
  close $file
  exit 3
}
route_once

# Route again the nets that miss a port pin, and stop if any still does
set open_nets [nets_off_their_ports]
if {[llength $open_nets]} {
  log_step "[llength $open_nets] nets miss a port pin ([lrange $open_nets 0 4]), routing them again"
  foreach name $open_nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_once
  set open_nets [nets_off_their_ports]
  if {[llength $open_nets]} {
    error "[llength $open_nets] nets still miss a port pin: [lrange $open_nets 0 9]"
  }
}
log_step "detailed route left [detailed_route_num_drvs] violations, every port's net on its pin"

# Save, then extract and report. Extraction reorders the wires in the
# database, and a database saved after it broke the technology rules in
# about 11,000 places that the router had left clean.
save_stage 5_3_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
file delete $design.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_timing_summary 5_3_eco
report_stage_cells 5_3_eco
