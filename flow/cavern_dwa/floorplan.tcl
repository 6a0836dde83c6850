# Outline, rows and tracks
set stage_start netlist
source flow/cavern_dwa/setup.tcl

# Core of the frozen outline
# The outline was fixed at RTL freeze, from the frozen netlist's instances at the starting utilization
# and aspect ratio, and it no longer follows the netlist. The utilization is reported against it.
set area [instance_area sg13g2_dfrbpq_1 $scan_flop]
lassign $core_size core_width core_height
puts [format "instances with scan flops: %.0f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]

# The margins are whole sites and rows, so the core keeps its size.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

stage_save 2_1_floorplan
