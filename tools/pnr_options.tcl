# Router options beyond OpenROAD's, sourced by flow/cavern_dwa/setup.tcl

# Buffer the ports that case analysis holds, so scan_en and test_mode get buffer trees.
set repair_design_options {-case_ports}
