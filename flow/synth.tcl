# Synthesis of one level
yosys -import

set top $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set library_dir $::env(LIBRARY_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]
set kept_modules [expr {[info exists ::env(KEEP_MODULES)] ? $::env(KEEP_MODULES) : {}}]
file mkdir $build_dir

# Order the flavors with LVT first: dfflibmap takes the flops from the first
# sequential library, and the clock and tie cells are LVT too.
set liberty_files {}
foreach flavor {LVT RVT SLVT} {
  lappend liberty_files {*}[lsort [glob $library_dir/asap7sc7p5t_*_${flavor}_SS_*.lib]]
}
set dff_library [lindex [glob $library_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set slvt_limit 0.25

proc select_list {pattern} {
  return [lsearch -all -inline -not [split [string trim [tee -q -s result.string select -list $pattern]] "\n"] {}]
}

# Read cells and macros as black boxes
foreach file $liberty_files {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $file
}
read_liberty -lib -ignore_miss_dir -setattr blackbox $library_dir/fakeregfile_64x64.lib

# Read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top \
  --blackboxed-module fakeregfile_64x64]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and flatten, keeping partitions and macros as instances. Kept
# modules stay whole, so that the floorplan can find their cells by name.
foreach module $kept_modules {
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}
synth -top $top -flatten -run :fine
opt -purge
synth -top $top -flatten -noabc -run fine:check
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map flops, then logic for delay against the clock period
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $dff_library {*}$dont_use_args
opt
setundef -zero

# Write the delay script: structural choices and delay-oriented mapping,
# then buffering and sizing against the clock period
set abc_steps {
  &get -n
  &st
  &dch
  &nf
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf
  &put
  buffer -c
  topo
  stime -c
  upsize -c
  dnsize -c
}
set abc_script $build_dir/abc_delay.script
set file [open $abc_script w]
puts $file [join [lmap step [split [string trim $abc_steps] "\n"] {string trim $step}] "\n"]
close $file
set constraint_file $build_dir/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898"
close $file
design -save unmapped
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $period_ps

# Map again without SLVT when it passes its share of the cells. Placement
# then swaps SLVT in only where the slack needs it.
set cells [llength [select_list t:*_ASAP7_75t_*]]
set slvt [llength [select_list t:*_ASAP7_75t_SL]]
if {$slvt > $slvt_limit * $cells} {
  log "SLVT share [expr {100 * $slvt / $cells}]% is over [expr {100 * $slvt_limit}]%, mapping without SLVT"
  design -load unmapped
  abc -script $abc_script {*}$liberty_args {*}$dont_use_args -dont_use *_ASAP7_75t_SL \
    -constr $constraint_file -D $period_ps
}
splitnets
opt_clean -purge

# Flatten the kept modules now that they are mapped, so that their cells
# carry the instance name
if {[llength $kept_modules] > 0} {
  foreach module $kept_modules {
    yosys rename -enumerate -pattern cell_% "${module}\$*/c:\$*"
  }
  setattr -mod -unset keep_hierarchy *
  flatten
  opt_clean -purge
}

# Swap every flop for its scan twin, with the shift enable on scan_en and the
# scan input held low until the chains are stitched after placement

yosys cd $top
set other_flops [string trim [tee -q -s result.string select -list t:DFF* t:DHL* %u t:DLL* %u t:ASYNC* %u t:DFFHQNx* %d]]
if {$other_flops ne ""} {
  error "flops without a scan twin: $other_flops"
}
set scan_count 0
foreach flavor {L R SL} {
  foreach drive {1 2 3} {
    foreach flop [select_list t:DFFHQNx${drive}_ASAP7_75t_$flavor] {
      set name [lindex [split $flop /] end]
      chtype -set SDFHx${drive}_ASAP7_75t_$flavor $name
      connect -port $name SE scan_en
      connect -port $name SI 1'b0
      incr scan_count
    }
  }
}
yosys cd
log "Scan flops: $scan_count"

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Write the netlist
tee -q -o $build_dir/synth_stat.rpt stat {*}$liberty_args -liberty $library_dir/fakeregfile_64x64.lib
write_verilog -noexpr -nohex -nodec $build_dir/synth.v

# Drop the parameter lists that Yosys writes on partition instances. No
# parameter of a partition is overridden, and the timer's reader rejects them.
if {[llength $blackboxes] > 0} {
  set file [open $build_dir/synth.v]
  set netlist [read $file]
  close $file
  foreach module $blackboxes {
    regsub -all "\n  $module #\\(\[^;\]*?\\) (\\S+) \\(" $netlist "\n  $module \\1 (" netlist
  }
  set file [open $build_dir/synth.v w]
  puts -nonewline $file $netlist
  close $file
}

# Count cells by group
yosys cd $top
set total [llength [select_list t:*_ASAP7_75t_*]]
set counts [open $build_dir/synth_cells.rpt w]
puts $counts "# Generated by flow/synth.tcl"
puts $counts [format "%-12s %8s %7s" group cells share]
puts $counts [format "%-12s %8d %7s" total $total 100.0%]
foreach {group pattern} {flops t:SDFH* clock_gates t:ICG* LVT t:*_ASAP7_75t_L RVT t:*_ASAP7_75t_R SLVT t:*_ASAP7_75t_SL macros t:fakeregfile_*} {
  set count [llength [select_list $pattern]]
  puts $counts [format "%-12s %8d %6.1f%%" $group $count [expr {100.0 * $count / max(1, $total)}]]
}
close $counts
yosys cd
