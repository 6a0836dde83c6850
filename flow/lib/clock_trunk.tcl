# Bands of logic and the clock trunk on the spine

# Centre line of each band in microns, from the placed macro rows
# Overlapping macro outlines make one row. Rows are named from the north as in macro_rows, and the
# band under a row runs from its south edge to the north edge of the next row.
proc band_centres {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend rows [list [um [$box yMin]] [um [$box yMax]]]
  }

  set merged {}
  foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row bottom top
    if {[llength $merged] && $top > [lindex $merged end 0]} {
      lassign [lindex $merged end] last_bottom last_top
      lset merged end [list [expr {min($bottom, $last_bottom)}] $last_top]
    } else {
      lappend merged $row
    }
  }
  set names [dict keys $::macro_rows]
  if {[llength $merged] != [llength $names]} {
    error "found [llength $merged] macro rows where macro_rows names [llength $names]"
  }

  set centres {}
  foreach name $names row $merged next [lrange $merged 1 end] {
    set band [lindex [dict get $::macro_rows $name band] 0]
    if {$band eq "none" || $next eq ""} continue
    dict set centres $band [expr {([lindex $row 0] + [lindex $next 1]) / 2.0}]
  }
  return $centres
}

proc nearest_band {centres y} {
  set best ""
  foreach {band centre} $centres {
    if {$best eq "" || abs($y - $centre) < $distance} {
      set best $band
      set distance [expr {abs($y - $centre)}]
    }
  }
  return $best
}

# Band of an odb instance, by the centre of its outline
proc inst_band {centres inst} {
  set box [$inst getBBox]
  return [nearest_band $centres [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc spine_x {} {
  set core [core_box]
  return [um [expr {([$core xMin] + [$core xMax]) / 2}]]
}

# A trunk buffer in front of the given pins at x y (um); returns the odb instance
proc trunk_buffer {name cell pins x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  [[$inst findITerm X] getNet] setSigType CLOCK
  return $inst
}

proc input_pin {inst} {
  return [get_pins [$inst getName]/A]
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}
