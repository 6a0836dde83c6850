# Scan chains by location, once the flops have their places
set stage_start 3_1_place_global
source flow/cavern_dwa/setup.tcl
source flow/lib/scan.tcl

scan_stitch $scan_flop core_clk fab_clk $scan_core_chains $scan_fabric_chain $scan_first_stages

stage_save 3_2_scan_chains
