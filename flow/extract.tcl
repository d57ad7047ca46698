# Extraction of the routed design for the timing ECO
#
# Runs in a session of its own. Extraction reorders the wires in the
# database, and a detailed route that followed it in the same session met
# thousands of violations on wires that it had left clean.

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $::env(OPENROAD_THREADS)

read_platform_lefs
source $flow_dir/$design/setup.tcl
read_db $build_dir/5_route.odb
log_step "extract parasitics of 5_route.odb"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
file delete $design.totCap
log_step "wrote 5_route.spef"
