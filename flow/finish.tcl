# Final database, extraction and timing

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $::env(OPENROAD_THREADS)

# Read the routed design after its timing ECO
read_platform_lefs
source $flow_dir/$design/setup.tcl
read_corner_libraries {slow fast}
read_db $build_dir/5_3_eco.odb
set_flow_rc

# Write the final views
global_connect
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
log_step "write final.odb, final.def and final.v"
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v

# Extract the wiring. The platform's rules hold one process corner, which
# stands in for both timing corners.
log_step "extract parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
file delete $design.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# Read the constraints on the extracted wiring, as sign-off does, so that
# the port budgets count from the same register (at_mean_arrival)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report timing on the extracted wiring
report_timing_summary 6_final
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_stage_cells 6_final
