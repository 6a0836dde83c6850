# Timing repair on the clock tree, setup first and then hold at both corners
set stage_start 4_1_cts
set ::env(SDC) constraints/flow.sdc
set ::clock_tree_built 1
source flow/cavern_dwa/setup.tcl
source flow/lib/macro_pins.tcl

estimate_parasitics -placement
repair_design {*}$repair_design_options

# Setup keeps a margin for the wires that routing adds. The router in use takes the repair from a
# hook of its own, so that it may go on past an end that it cannot mend.
if {[info exists ::env(PNR_TREE_REPAIR)]} {
  source $::env(PNR_TREE_REPAIR)
} else {
  repair_timing -setup -setup_margin 0.1
}

# Hold into the SRAMs needs about 1 ns at their inputs at the slow corner, which hold cells in the
# pin-side halos provide. The margin covers the difference between these estimated wires and the
# extracted ones.
repair_timing -hold -hold_margin 0.08

# New buffers behind macro outputs go back to the pins, as after placement.
puts "buffers moved to their macro pins: [move_to_macro_pins sg13g2_buf_* A]"

detailed_placement
check_placement

estimate_parasitics -placement
set report [report_file cts_timing.rpt]
set heading [open $report w]
puts $heading "clock tree and repair, slow and fast corners, layout constraints, estimated wires"
close $heading
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max
report_tns -max
report_wns -min
report_tns -min

stage_save 4_2_cts_repair
