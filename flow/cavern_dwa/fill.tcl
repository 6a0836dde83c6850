# Filler cells and the supply connections of every cell
set stage_start 5_3_eco
set timing_corners slow
source flow/cavern_dwa/setup.tcl

# Fill cells only: the decoupling cells break the Metal1 spacing rule M1.b next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

stage_save 5_4_fill
