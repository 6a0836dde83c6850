# Layout repair: the functional clocks with scan shift left free

create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]

# Test pins
# The reset bypass stays off, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is left free, so that hold repair also covers the shift paths from each flop's Q to the
# next one's scan input. Their setup is trivial at these periods.

set scan_budget 4.0

source [file join [file dirname [info script]] common.sdc]

# Memory BIST compare
# Two cycles from the macros to the compare flops, as in the functional constraints.
set bist_macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set bist_compare [get_cells {u_bist.u_collar_*.fail*}]
set_multicycle_path -setup 2 -from $bist_macros -to $bist_compare
set_multicycle_path -hold 1 -from $bist_macros -to $bist_compare
