# Planted fault: the record ready input no longer reaches a register
source constraints/func.sdc
set_disable_timing [get_ports rec_ready]
