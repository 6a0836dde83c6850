# Design repair, legal placement and the placed timing at the slow corner
set stage_start 3_2_scan_chains
set timing_corners slow
source flow/cavern_dwa/setup.tcl

source flow/lib/macro_pins.tcl

puts "capture flops moved to their macro pins: [move_to_macro_pins $scan_flop D]"

# A buffer at every port, so that no port drives or is driven by the core's own cells. Ports held by
# case analysis (test_mode, scan_en) get theirs from the buffer trees below.
buffer_ports -inputs -outputs

# Buffer trees for the resets, scan_en and other wide nets. Every net is planned anew, because
# buffering only where a limit breaks left the synchronized core reset as a chain of some 40
# buffers that took the whole cycle.
estimate_parasitics -placement
repair_design -pre_placement {*}$repair_design_options
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Setup repair on ideal clocks. It mainly splits the macros' read-data nets, whose far loads (the
# BIST compare) otherwise slow the capture flops next to the macro. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# Timing repair can leave weak buffers on long nets, so slews are repaired once more.
repair_design {*}$repair_design_options

# Repair puts the buffer behind a macro output near its loads, up to 600 um from the pin, which
# breaks the pin's load limit. Each such buffer goes back to its pin.
puts "buffers moved to their macro pins: [move_to_macro_pins sg13g2_buf_* A]"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [report_file place_timing.rpt]
set heading [open $report w]
puts $heading "placed, slow corner, func constraints"
close $heading
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max
report_tns -max

stage_save 3_3_place
