# Final database, netlist and parasitics of the routed block
set stage_start 5_4_fill
set ::env(SDC) constraints/flow.sdc
set ::clock_tree_built 1
# The typical corner too, for the parasitics that power is read with
set timing_corners {slow fast typ}
source flow/cavern_dwa/setup.tcl
source flow/lib/extraction.tcl

puts "cut layers with the LEF's resistance: [use_lef_via_resistance $tech_lef]"

report_design_area

# The database and DEF are written before extraction, which drops the router's patches.
stage_save 6_final

# Netlist without the fill cells, which carry no logic
write_verilog -remove_cells {sg13g2_fill_*} [stage_file 6_final v]

# Parasitics for the project's own timing, skew and power reports; sign-off extracts its own.
# Power is read at the typical corner, with the nominal capacitance.
extract_corners $rc_rules {slow fast typ} [file join $::env(BUILD_DIR) 6_final]
file rename -force [stage_file 6_final_typ spef] [stage_file 6_final spef]
