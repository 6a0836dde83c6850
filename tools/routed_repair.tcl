# Timing repair on the extracted routes: the router's own rounds of repair, reroute and extraction.
# Sourced by flow/cavern_dwa/detail_route.tcl after detailed routing, which sets $repair_rc_rules to
# the rules with the slow corner's capacitance.
# The margins come from the comparison of the flow's extraction with sign-off's: setup and the limits
# read alike or worse here, and fast-corner hold reads better, since the one model carries the slow
# corner's capacitance: 26 ps on the block of a02862e, and 63 ps into an SRAM's data pins in a trial
# route, so hold keeps 0.08 ns. Every gain is routed, since the first rounds on this crowded die gain
# little each. Six rounds: the layout of the labeling at the row rule with its payload queue
# overflows global routing by some 200 tracks only, and a round reroutes in about a minute.
repair_routed_timing \
  -extract_args [list -ext_model_file $repair_rc_rules] \
  -setup_margin 0.05 \
  -hold_margin 0.08 \
  -design_args {-slew_margin 5 -cap_margin 5} \
  -rounds 6 \
  -all_gains
