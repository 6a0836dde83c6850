# Timing repair on the extracted routes: the router's own rounds of repair, reroute and extraction.
# Sourced by flow/cavern_dwa/detail_route.tcl after detailed routing.
repair_routed_timing \
  -extract_args [list -ext_model_file $rc_rules] \
  -setup_margin 0.05 \
  -hold_margin 0.05
