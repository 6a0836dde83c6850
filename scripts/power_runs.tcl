# Power of one simulated run on the routed block, at the typical corner
source flow/cavern_dwa/config.tcl

# Views and layout
# The layout comes in as DEF, because this power engine cannot read the router's database.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib(typ)
foreach lib $macro_lib(typ) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Activity
# Every pin gets the toggle density (per second) and duty of its net over the window. A name that
# matches no pin, or more than one, is counted as missing.
set annotated 0
set missing 0
proc pin_activity {name density duty} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    incr ::missing
    return
  }
  sta::set_power_pin_activity $pin $density $duty
  incr ::annotated
}
proc port_activity {name density duty} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port $density $duty
  }
}
source $::env(POWER_ACTIVITY_FILE)

set pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      incr pins
    }
  }
}
puts "activity pins $pins annotated $annotated missing $missing"

report_power -digits 6

# Power of every instance, for the split by group
set table [open $::env(POWER_INSTANCES) w]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "instances written"
