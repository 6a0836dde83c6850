# Timing repair on the extracted routes: the router's own rounds of repair, reroute and extraction.
# Sourced by flow/cavern_dwa/detail_route.tcl after detailed routing.
# Sign-off extracts the slow corner with about 11% more RC and the fast one with 11% less, so setup,
# hold and the slew and load limits keep margins here. Every gain is routed, since the first rounds
# on this crowded die gain little each.
repair_routed_timing \
  -extract_args [list -ext_model_file $rc_rules] \
  -setup_margin 0.25 \
  -hold_margin 0.12 \
  -design_args {-slew_margin 20 -cap_margin 20} \
  -rounds 8 \
  -more_rounds \
  -all_gains
