# Hand-off timing views and abstract

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set source_dir $::env(SOURCE_DIR)
set output_dir $::env(OUTPUT_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $::env(OPENROAD_THREADS)

# Load one corner only. With several loaded, every view would take the slow
# corner's clock-to-output.
if {$::env(EXTRA_LIBERTY) ne ""} {
  set extra_liberty [dict create $corner $::env(EXTRA_LIBERTY)]
}
read_corner_libraries [list $corner]
log_step "read $source_dir/final.odb"
read_db $source_dir/final.odb
read_spef $source_dir/final.spef

# Read the functional constraints on the built tree
set ::writing_timing_model 1
set ::clock_tree_built 1
log_step "read $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the wiring once more. The SDC's port budgets asked for arrivals, and
# the timer keeps the reduced wire models it made then, which miss the SDC's
# loads until the parasitics are read again.
read_spef $source_dir/final.spef

# List the drivers without parasitics and their loads
source $flow_dir/../scripts/flat_design.tcl
lassign [parasitic_annotation] unannotated partial
set file [open $report_dir/annotation_$corner.rpt w]
puts $file "unannotated [llength $unannotated] partial [dict size $partial]"
foreach name $unannotated {
  set pin [sta::find_pin $name]
  puts $file "driver $name [driver_load_count $pin] [loadless_kind $pin {fakeregfile_64x64}]"
}
close $file

# Write the timing view
set_clock_latency -source 0 [all_clocks]
log_step "write ${design}_$corner.lib"
write_timing_model -library_name ${design}_$corner -cell_name $design $output_dir/${design}_$corner.lib

if {$corner ne "slow"} {
  exit
}

# Write the abstract
log_step "write $design.lef"
write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef

# List the outline and pins of each hardened partition as the level holds them
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $report_dir/partition_masters.txt w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    puts $file "MASTER [$master getName] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
          puts $file "PIN [$mterm getName] $layer_name [expr {double([$box xMin]) / $dbu}]\
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
        }
      }
    }
  }
}
close $file
log_step "wrote the partition masters"
