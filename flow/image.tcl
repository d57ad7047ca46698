# Layout picture

set build_dir [file normalize $::env(BUILD_DIR)]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb

# Fit the longer side of the die into 1200 pixels
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set name [string map {3_place place 2_floorplan floorplan} $stage]
# Show cells, macros and pins, and leave out the grid and names
set options {}
foreach option {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $option false]
}
save_image -resolution [expr {$longer / 1200.0}] {*}$options $build_dir/$name.png
puts "Wrote $build_dir/$name.png"
