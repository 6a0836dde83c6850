# Scan flops in place of every register, before the power grid
set stage_start 2_3_pins
source flow/cavern_dwa/setup.tcl
source flow/lib/scan.tcl

scan_swap sg13g2_dfrbpq_1 $scan_flop $clock_gate_cell

stage_save 2_4_scan
