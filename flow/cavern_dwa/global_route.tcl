# Global routing and antenna diodes
set stage_start 4_2_cts_repair
set ::env(SDC) constraints/flow.sdc
set ::clock_tree_built 1
source flow/cavern_dwa/setup.tcl

# Reserves for what the detailed router adds beyond the global routes. In a trial route the
# detailed wires used about a tenth more of Metal2's and Metal3's capacity than the global routes
# had planned there (pin access and short jogs), and less than planned on Metal4 and Metal5, while
# each direction's total stayed within 4%. The reserves are those measured shares.
set_global_routing_layer_adjustment Metal2 0.11
set_global_routing_layer_adjustment Metal3 0.09
set_global_routing_layer_adjustment Metal4-Metal5 0

global_route \
  -guide_file [stage_file 5_1_grt guide] \
  -congestion_report_file [report_file congestion.rpt] \
  -congestion_iterations 30 \
  -allow_congestion \
  -verbose

# Diodes where a gate sees too much metal before its driver joins
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement

# No timing repair here: on these estimated wires the clock tree read up to twice its latency, and
# slew repair strung the synchronized reset through some 50 buffers. Timing is judged and repaired on
# the extracted routes instead.

estimate_parasitics -global_routing
set report [report_file grt_timing.rpt]
set heading [open $report w]
puts $heading "global route, slow and fast corners, layout constraints, wires from the global routes"
close $heading
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max
report_tns -max
report_wns -min
report_tns -min

stage_save 5_1_grt
