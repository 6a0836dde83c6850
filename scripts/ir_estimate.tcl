# Static drop of each supply net with every instance at its power from a power run's table
# (instance, cell, internal, switching, leakage, total in W). The rails are fed at their block pins.
read_db $::env(IR_DB)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply_volts 1.2

# Sheet and via resistances as the technology LEF gives them; the database holds the wire RC
# settings in their place.
source flow/cavern_dwa/config.tcl
set lef [open $tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END } $line]} {
    set layer ""
  } elseif {$layer ne "" && $layer ne "NULL" && [regexp {^\s+RESISTANCE (RPERSQ )?([0-9.]+) ;} $line -> kind ohms]} {
    $layer setResistance $ohms
  }
}
close $lef

# Instance power
# The table names instances without the layout's escapes.
set table [open $::env(IR_POWER)]
gets $table
set power [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  dict set power $name $watts
}
close $table
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr matched
  }
}
puts [format "power: %d of %d table rows matched, %.1f mW" $matched [dict size $power] [expr {$total * 1e3}]]

# Drop per net
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
# The rails are fed at their block pins, as the chip grid feeds them.
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -voltage_file $out_dir/$rail.voltage.csv
}
