# Scan shift mode, both clocks at 25 MHz

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]

# Test pins
# The tester holds test_mode high, so every reset comes straight from its pin.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Both resets stay released while the chains shift, otherwise the bypass would clear them.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

# Scan ports, a quarter of the shift period each way
set scan_budget 10.0

source [file join [file dirname [info script]] common.sdc]
