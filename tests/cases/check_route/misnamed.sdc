# Planted fault: a false path to a misspelt port
source constraints/func.sdc
set_false_path -to [get_ports rec_vaild]
