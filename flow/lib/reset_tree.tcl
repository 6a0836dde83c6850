# Balanced buffer tree for a net of very many loads
# Slew repair strings a net of 20,000 reset pins across the die through some 25 buffers. This builds
# the tree by halving the loads along the longer side of their box until eight are left in a group,
# puts a buffer at the middle of each group, and repeats on the buffers up to the root. A net takes
# its driver's name with _out, since a netlist cannot give a wire and an instance one name.

proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set count [llength $sorted]
  set half [expr {int(ceil($count / 2.0 / $size)) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

proc build_fanout_tree {root_net size leaf_master upper_master prefix} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set level 0
  set buffers 0
  while {[llength $points] > $size} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $upper_master}]]
    set next {}
    set index 0
    foreach group [split_groups $points $size] {
      set name ${prefix}_${level}_$index
      set net [odb::dbNet_create $block ${name}_out]
      set buffer [odb::dbInst_create $block $master $name]
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $net
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set points $next
    incr level
  }

  # One root buffer in the middle of the top level, so that the net's driver sees a single load
  set name ${prefix}_root
  set net [odb::dbNet_create $block ${name}_out]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $upper_master] $name]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y iterm
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $root_net
  $buffer setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  $buffer setPlacementStatus PLACED
  return [list [incr buffers] $level]
}
