# Power of one simulated run on the block's database, at the typical corner
source flow/cavern_dwa/config.tcl

read_db $::env(POWER_DB)
read_liberty $cell_lib(typ)
foreach lib $macro_lib(typ) {
  read_liberty $lib
}
read_sdc constraints/func.sdc

# Parasitics
# The routed block comes with its extracted SPEF. Before routing, wires are estimated from the
# placement with the same layer values as the flow's repairs.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY_FILE)
puts "activity sources"
report_activity_annotation
puts "end of activity sources"

report_power
report_power -digits 6 -format json > $::env(POWER_REPORT)
