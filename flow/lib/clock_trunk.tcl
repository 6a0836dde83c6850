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

# Timer pins of odb pins
proc timer_pins {iterms} {
  return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# Centre of the given odb pins in microns
proc pins_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc pins_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [um [$box xMin]]
    lappend ys [um [$box yMin]]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc input_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Buffer chain from the spine to a pin, along the band's centre line and then up or down to the pin.
# Buffers stand at most $step um apart, from one at the pin to the head on the spine. Returns the
# head, whose input still sits on the pin's old net.
proc feed_chain {name pin x y spine band_y step} {
  set length [expr {abs($x - $spine) + abs($y - $band_y)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set loads [list $pin]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($y - $band_y)} {
      set at_x $x
      set at_y [expr {$y + ($band_y > $y ? $along : -$along)}]
    } else {
      set rest [expr {$along - abs($y - $band_y)}]
      set at_x [expr {$x + ($spine > $x ? $rest : -$rest)}]
      set at_y $band_y
    }
    set head [trunk_buffer ${name}_$stage sg13g2_buf_16 $loads $at_x $at_y]
    set loads [list [input_pin $head]]
  }
  return $head
}
