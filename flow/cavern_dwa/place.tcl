# Global placement, timing-driven
set stage_start 2_5_pdn
source flow/cavern_dwa/setup.tcl

# The placer's trial sizing is dropped, so the netlist and the utilization stay as floorplanned until
# the repair steps after the clock tree.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

stage_save 3_1_place_global
