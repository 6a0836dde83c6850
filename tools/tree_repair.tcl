# Setup repair on the clock tree, sourced by flow/cavern_dwa/cts_repair.tcl
# The router's repair goes by the worst end, and when that end misses by more than 4 % of the period
# it leaves the ends that it could have closed. At this stage the worst end can be the core reset's
# recovery into u_traj, behind the reset tree that no repair may touch, and the labeler's paths then
# reach routing 0.7 ns short, more than the routed repair can win on this crowded die. With
# -close_reachable the repair goes on to the ends within reach. The setting is cleared again, so the
# repairs of later stages run as before.
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 0.1
reset_opt_config -close_reachable
