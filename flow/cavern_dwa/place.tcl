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

# Pass-through stages in the edge pockets of R4 and R5
# Left to itself the placer put both stages beside the spine, so the bus crossed the whole of band T
# on its horizontal tracks, about a quarter of them beside the spine. The stages go instead into the
# empty pockets between the core's edges and R4 and R5, above and below the bus pins, one bit in a
# row and in pin order, and the wires between them run on Metal5 over the two rows. R4 takes only a
# third of the bits: with half, its west pocket crowded the wires that cross R4 there. The stages
# move after global placement, so that every other cell keeps its place.
source flow/lib/rows.tcl
set plan [row_plan]
set stage_bits {}
foreach flop [$block getInsts] {
  if {![string match u_wave_west.* [$flop getName]]} continue
  set pin_y [lindex [$flop getLocation] 1]
  foreach bterm [[[$flop findITerm D] getNet] getBTerms] {
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  foreach sink [[[$flop findITerm Q] getNet] getITerms] {
    if {![$sink isOutputSignal] && [string match u_wave_east.* [[$sink getInst] getName]]} {
      lappend stage_bits [list $pin_y $flop [$sink getInst]]
    }
  }
}
set stage_bits [lsort -integer -decreasing -index 0 $stage_bits]
set upper [expr {[llength $stage_bits] / 3}]
set row_bits [dict create R4 [lreverse [lrange $stage_bits 0 [expr {$upper - 1}]]] \
  R5 [lrange $stage_bits $upper end]]
set flop_width [[[ord::get_db] findMaster $scan_flop] getWidth]
set column_pitch [expr {3 * $flop_width}]
set row_step [dbu $row_height]
dict for {row bits} $row_bits {
  set bottom [dict get $plan rows $row bottom]
  set top [dict get $plan rows $row top]
  set rows [expr {int(($top - $bottom) / $row_height) - 3}]
  # Up from R4's bottom edge and down from R5's top edge, nearest the pins
  if {$row eq "R4"} {
    set first [dbu [expr {$bottom + $row_height}]]
    set step $row_step
  } else {
    set first [dbu [expr {$top - 2 * $row_height}]]
    set step [expr {-$row_step}]
  }
  set index 0
  foreach bit $bits {
    lassign $bit pin_y west east
    set y [expr {$first + ($index % $rows) * $step}]
    set offset [expr {$row_step + ($index / $rows) * $column_pitch}]
    $west setLocation [expr {[$core xMin] + $offset}] $y
    $east setLocation [expr {[$core xMax] - $offset - $flop_width}] $y
    incr index
  }
  puts "pass-through bits beside $row: [llength $bits] in [expr {($index + $rows - 1) / $rows}] columns"
}

stage_save 3_1_place_global
