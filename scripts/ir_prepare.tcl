# Strip the supply grid from a database, so that the grid stage can rebuild it on a later layout
read_db $::env(IR_FROM)

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

write_db $::env(IR_TO)
