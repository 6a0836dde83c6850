# Macro rows and their keep-outs
set stage_start 2_1_floorplan
source flow/cavern_dwa/setup.tcl
source flow/lib/rows.tcl

set block [ord::get_db_block]
set plan [row_plan]

# Keep-outs: a hard one on the three closed sides and a soft halo on the pin side, where placement
# keeps logic out but hold buffers may go later. A gap to the core edge narrower than the edge margin
# plus the keep-out is closed too, since no row there could be used.
set core [core_box]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set reach [expr {$macro_edge_margin + $macro_keepout + 1e-3}]

foreach {row spec} [dict get $plan rows] {
  foreach slot [dict get $spec slots] {
    lassign $slot name master x y width height orient face
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "%-3s %-45s %-32s %9.2f %9.2f %s" $row $name $master $x $y $orient]

    set left [expr {$x - $macro_keepout}]
    set right [expr {$x + $width + $macro_keepout}]
    set lower [expr {$y - $macro_keepout}]
    set upper [expr {$y + $height + $macro_keepout}]
    if {$left - $core_x0 < $reach} { set left $core_x0 }
    if {$core_x1 - $right < $reach} { set right $core_x1 }
    if {$core_y1 - $upper < $reach} { set upper $core_y1 }
    if {$lower - $core_y0 < $reach} { set lower $core_y0 }
    if {$face eq "south"} {
      set lower $y
      set halo [odb::dbBlockage_create $block [dbu $x] [dbu [expr {$y - $macro_pin_halo}]] [dbu [expr {$x + $width}]] [dbu $y]]
    } else {
      set upper [expr {$y + $height}]
      set halo [odb::dbBlockage_create $block [dbu $x] [dbu $upper] [dbu [expr {$x + $width}]] [dbu [expr {$upper + $macro_pin_halo}]]]
    }
    $halo setSoft
    odb::dbBlockage_create $block [dbu [expr {max($left, $core_x0)}]] [dbu [expr {max($lower, $core_y0)}]] \
      [dbu [expr {min($right, $core_x1)}]] [dbu [expr {min($upper, $core_y1)}]]
  }
}

# Rows stop short of the macros, so no rail runs under one or ends beside it without a via up.
cut_rows -halo_width_x $macro_keepout -halo_width_y 1.0

dict for {band spec} [dict get $plan bands] {
  puts [format "band %s: %.1f um high, y %.1f to %.1f" $band \
    [expr {[dict get $spec top] - [dict get $spec bottom]}] [dict get $spec bottom] [dict get $spec top]]
}

stage_save 2_2_macros
