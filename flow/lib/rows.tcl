# Macro rows against the real outline
#
# row_plan lays the rows of $macro_rows from north to south inside the core and shares the height that
# they leave among the logic bands by weight. It returns a dict with, for each row, its top, bottom and
# slots {name x y width height orient face}, and for each band its top and bottom. It stops with an error
# when a row is wider than the core or a band would be lower than $band_min_height.

proc snap {value grid origin {rounding round}} {
  set steps [tcl::mathfunc::$rounding [expr {($value - $origin) / $grid}]]
  return [expr {$origin + $steps * $grid}]
}

proc macro_queue {} {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend queue [$master getName] [$inst getName]
    }
  }
  dict for {master names} $queue {
    dict set queue $master [lsort -dictionary $names]
  }
  return $queue
}

# Take the first queued macro of this master whose name matches the pattern
proc take_macro {queue_name master pattern} {
  upvar $queue_name queue
  set names {}
  if {[dict exists $queue $master]} {
    set names [dict get $queue $master]
  }
  set index 0
  foreach name $names {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      dict set queue $master [lreplace $names $index $index]
      return $name
    }
    incr index
  }
  error "no macro of $master is left for the pattern $pattern"
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [um [$cell getWidth]] [um [$cell getHeight]]]
}

proc row_plan {} {
  global macro_rows macro_spacing macro_edge_margin spine_width band_min_height site_width row_height

  set core [core_box]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set x1 [um [$core xMax]]
  set y1 [um [$core yMax]]
  set centre [expr {($x0 + $x1) / 2.0}]
  set queue [macro_queue]
  set plan {}

  # Widths: each side packs outward from the spine
  set weights 0.0
  set gaps 0
  foreach {row spec} $macro_rows {
    set spine [expr {[dict exists $spec spine] ? [dict get $spec spine] : $spine_width}]
    set height 0.0
    set slots {}
    foreach side {west east} {
      set edge [expr {$side eq "west" ? $centre - $spine / 2.0 - $macro_spacing : $centre + $spine / 2.0 + $macro_spacing}]
      foreach slot [dict get $spec $side] {
        lassign $slot master pattern face
        lassign [master_size $master] width h
        set name [take_macro queue $master $pattern]
        # Snapping to the site grid only ever widens a gap.
        if {$side eq "west"} {
          set left [snap [expr {$edge - $width}] $site_width $x0 floor]
          set edge [expr {$left - $macro_spacing}]
        } else {
          set left [snap $edge $site_width $x0 ceil]
          set edge [expr {$left + $width + $macro_spacing}]
        }
        lappend slots [list $name $master $left $width $h $face]
        set height [expr {max($height, $h)}]
      }
      set outer [expr {$side eq "west" ? $edge + $macro_spacing : $edge - $macro_spacing}]
      set need [expr {2.0 * (abs($outer - $centre) + $macro_edge_margin)}]
      if {$need > $x1 - $x0 + 1e-6} {
        error [format "macro row %s does not fit: its %s side needs a core %.1f um wide, the core is %.1f um" \
          $row $side $need [expr {$x1 - $x0}]]
      }
    }
    dict set plan rows $row [list height $height slots $slots]
    lassign [dict get $spec band] band weight
    if {$weight > 0} {
      set weights [expr {$weights + $weight}]
    } elseif {$row ne [lindex $macro_rows end-1]} {
      incr gaps
    }
  }
  dict for {master names} $queue {
    if {[llength $names]} {
      error "macros without a place in the row table: $names"
    }
  }

  # Heights: rows from the north edge, bands share what is left. Row edges stay on the row grid, so
  # every gap comes out at least as wide as asked.
  set grid $row_height
  set rows_height 0.0
  foreach {row spec} $macro_rows {
    set snapped [expr {ceil([dict get $plan rows $row height] / $grid) * $grid}]
    dict set plan rows $row height $snapped
    set rows_height [expr {$rows_height + $snapped}]
  }
  set gap [expr {ceil($macro_spacing / $grid) * $grid}]
  set fixed [expr {$gaps * $gap}]
  set top [snap [expr {$y1 - $macro_edge_margin}] $grid $y0 floor]
  set floor_y [snap [expr {$y0 + $macro_edge_margin}] $grid $y0 ceil]
  set free [expr {$top - $floor_y - $rows_height - $fixed}]
  set left_over $free
  set last_band ""
  foreach {row spec} $macro_rows {
    if {[lindex [dict get $spec band] 1] > 0} {
      set last_band [lindex [dict get $spec band] 0]
    }
  }
  foreach {row spec} $macro_rows {
    set height [dict get $plan rows $row height]
    set bottom [expr {$top - $height}]
    set placed {}
    foreach slot [dict get $plan rows $row slots] {
      lassign $slot name master left width h face
      # A macro sits against the side of the row that its pins face.
      set y [expr {$face eq "south" ? $bottom : [snap [expr {$top - $h}] $grid $y0 floor]}]
      set orient [expr {$face eq "south" ? "R0" : "MX"}]
      lappend placed [list $name $master $left $y $width $h $orient $face]
    }
    dict set plan rows $row [list top $top bottom $bottom slots $placed]
    lassign [dict get $spec band] band weight
    if {$weight > 0} {
      # The last band takes what rounding left over, so the bottom row meets the south margin.
      set band_height [expr {floor($free * $weight / $weights / $grid) * $grid}]
      if {$band eq $last_band} {
        set band_height $left_over
      }
      set left_over [expr {$left_over - $band_height}]
      if {$band_height < $band_min_height} {
        error [format "band %s below row %s would be %.1f um high, less than %.1f um" $band $row $band_height $band_min_height]
      }
      dict set plan bands $band [list top $bottom bottom [expr {$bottom - $band_height}]]
      set top [expr {$bottom - $band_height}]
    } else {
      set top [expr {$bottom - $gap}]
    }
  }
  if {$top + $gap < $floor_y - 1e-6} {
    error [format "macro rows overrun the core's south edge by %.1f um" [expr {$floor_y - $top - $gap}]]
  }
  return $plan
}
