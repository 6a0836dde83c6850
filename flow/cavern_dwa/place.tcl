# Global placement, timing-driven
set stage_start 2_5_pdn
source flow/cavern_dwa/setup.tcl

# Pockets at the die's west and east edges beside the macro rows
# The logic of the bands above and below fills the pocket between the core's edge and a row's
# outermost macro densely, and its north-south wires then crowd Metal2 there. A partial blockage
# holds the pocket to a lower density, so the placer keeps that logic in the bands.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set pockets 0
foreach inst $macros {
  set box [$inst getBBox]
  set outer_west 1
  set outer_east 1
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMax] <= [$box xMin]} { set outer_west 0 }
    if {[$other_box xMin] >= [$box xMax]} { set outer_east 0 }
  }
  if {$outer_west && [$box xMin] - [$core xMin] > [dbu 50]} {
    set blockage [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
    $blockage setMaxDensity $pocket_density
    incr pockets
  }
  if {$outer_east && [$core xMax] - [$box xMax] > [dbu 50]} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
    $blockage setMaxDensity $pocket_density
    incr pockets
  }
}
puts "edge pockets held to $pocket_density% density: $pockets"

# Target density
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set place_density [expr {[instance_area] / $core_area + $place_density_margin}]
puts [format "placement density %.3f" $place_density]

# The placer's trial sizing is dropped, so the netlist and the utilization stay as floorplanned until
# the repair steps after the clock tree.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

stage_save 3_1_place_global
