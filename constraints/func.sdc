# Functional mode

create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]

# Test pins
# Scan shift and the reset bypass of the synchronizers are off in normal operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in normal operation, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Scan ports carry no functional data, so half a core period is plenty.
set scan_budget 4.0

source [file join [file dirname [info script]] common.sdc]

# Memory BIST compare
# The BIST controller compares a macro's read data two edges after the read and issues no read in
# between, so the path from the macros to the compare flops has two cycles. An assertion in the
# collar checks in simulation that the read data stands still over the second cycle.
set bist_macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set bist_compare [get_cells {u_bist.u_collar_*.fail*}]
set_multicycle_path -setup 2 -from $bist_macros -to $bist_compare
set_multicycle_path -hold 1 -from $bist_macros -to $bist_compare
