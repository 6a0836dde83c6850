# Filler cells and the supply connections of every cell
set stage_start 5_3_eco
set timing_corners slow
source flow/cavern_dwa/setup.tcl

# Fill cells only: the decoupling cells break the Metal1 spacing rule M1.b next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Fillers in the cell row next to an SRAM's edge come out where the row's N-well faces the SRAM:
# the kit's rule NW.b1 asks 1.8 um of P-well between N-wells of different nets, and a row can start
# 1.44 um from a macro's edge, while the SRAM has N-well near its pin edge (two faults in sign-off's
# DRC of commit 9e495e0, both 392 um into a trajectory macro's top edge). Only fillers stand there,
# since placement keeps logic out of the macros' halos. A cell in orientation R0 has its N-well at
# the top, one in MX at the bottom.
set block [ord::get_db_block]
set well_gap [dbu 1.8]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set well_at_bottom [expr {[$inst getOrient] in {MX R180}}]
  foreach macro $macro_boxes {
    if {[$box xMax] <= [$macro xMin] - $well_gap || [$box xMin] >= [$macro xMax] + $well_gap} continue
    set above [expr {$well_at_bottom && [$box yMin] >= [$macro yMax] && [$box yMin] - [$macro yMax] < $well_gap}]
    set below [expr {!$well_at_bottom && [$box yMax] <= [$macro yMin] && [$macro yMin] - [$box yMax] < $well_gap}]
    if {$above || $below} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "fillers taken out beside SRAM edges: $removed"

global_connect
check_placement

stage_save 5_4_fill
