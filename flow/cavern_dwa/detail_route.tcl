# Detailed routing on Metal1 to Metal5, and the routed timing
set stage_start 5_1_grt
set ::env(SDC) constraints/flow.sdc
set ::clock_tree_built 1
source flow/cavern_dwa/setup.tcl
source flow/lib/extraction.tcl

puts "cut layers with the LEF's resistance: [use_lef_via_resistance $tech_lef]"

# Cell pins sit on Metal1, so the router may reach them there; the supply grid above Metal5 stays its own.
detailed_route \
  -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -verbose 1

# Repair on the extracted routes, where the router offers it. Hold must be judged on extracted wires:
# the estimates before routing put the clock tree at twice its extracted latency and spread it unevenly,
# so hold cells placed then missed the SRAM inputs by up to 0.85 ns.
if {[info exists ::env(PNR_ROUTED_REPAIR)]} {
  source $::env(PNR_ROUTED_REPAIR)
}

# The repair's own routing rounds write no report, so the violations left are counted once more.
detailed_route -check_only -output_drc [report_file route_drc.rpt]

check_antennas -report_file [report_file antenna.rpt]

# The database is written before extraction, which drops the router's patches.
stage_save 5_2_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
set report [report_file route_timing.rpt]
set heading [open $report w]
puts $heading "detailed route, slow and fast corners, layout constraints, extracted wires"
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
