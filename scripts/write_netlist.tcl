# Netlist of a layout database: NETLIST_DB in, NETLIST_OUT out
read_db $::env(NETLIST_DB)

# Fill, decap and tap cells carry no logic, so they stay out of the netlist.
set remove_cells {}
if {[info exists ::env(NETLIST_REMOVE_CELLS)]} {
  set remove_cells $::env(NETLIST_REMOVE_CELLS)
}
write_verilog -remove_cells $remove_cells $::env(NETLIST_OUT)
