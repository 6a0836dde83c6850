# Detailed routing on Metal1 to Metal5, and the routed timing
set stage_start 5_1_grt
set ::env(SDC) constraints/flow.sdc
set ::clock_tree_built 1
source flow/cavern_dwa/setup.tcl
source flow/lib/extraction.tcl

puts "cut layers with the LEF's resistance: [use_lef_via_resistance $tech_lef]"

# The repair extracts one model for both corners. It takes the slow corner's capacitance, where
# setup, slew and load bind; at the fast corner that reads hold 26 ps better than sign-off does, which
# the hold margin of the repair covers.
set repair_rc_rules [scaled_rules $rc_rules $rc_cap_scale(slow) [file join $::env(BUILD_DIR) rules_slow.rules]]

# Cell pins sit on Metal1, so the router may reach them there; the supply grid above Metal5 stays its own.
detailed_route \
  -droute_end_iter $droute_end_iter \
  -droute_time_limit $droute_time_limit \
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

# The repair's reroutes can break antenna rules again, so antennas are checked and repaired after
# the last of them, and the route is run once more for the new diodes.
set antenna_nets [check_antennas]
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < 3} {
  incr antenna_round
  puts "antenna round $antenna_round: $antenna_nets nets"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route \
    -droute_end_iter $droute_end_iter \
    -droute_time_limit $droute_time_limit \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1
  set antenna_nets [check_antennas]
}
check_antennas -verbose -report_file [report_file antenna.rpt]
puts "antenna violations after routing: $antenna_nets"

# The repair's own routing rounds write no report, so the violations left are counted once more.
detailed_route -check_only -output_drc [report_file route_drc.rpt]

# The database is written before extraction, which drops the router's patches.
stage_save 5_2_route

# Each corner with its own capacitance, as sign-off reads it
extract_corners $rc_rules $timing_corners
set report [report_file route_timing.rpt]
set heading [open $report w]
puts $heading "detailed route, slow and fast corners, layout constraints, extracted wires with each corner's capacitance"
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
