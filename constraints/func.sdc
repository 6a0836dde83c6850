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
