# Cells at their macro's pins
# A macro's read data arrives 6.4 to 6.8 ns into the cycle at the slow corner, and the kit gives its
# outputs a load limit of 64 fF, so the cell that a macro output drives directly must sit next to
# that pin, just outside the macro's pin edge; the legalizer then finds it a row there.
proc move_to_macro_pins {masters input} {
  set block [ord::get_db_block]
  set capture_gap [dbu $::capture_gap_um]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set macro_box [$macro getBBox]
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isOutputSignal]} {
        continue
      }
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set south [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {$cell eq $macro || [[$sink getMTerm] getName] ne $input} {
          continue
        }
        if {![string match $masters [[$cell getMaster] getName]]} {
          continue
        }
        set height [[$cell getMaster] getHeight]
        if {$south} {
          set y [expr {[$macro_box yMin] - $capture_gap - $height}]
        } else {
          set y [expr {[$macro_box yMax] + $capture_gap}]
        }
        $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
        $cell setPlacementStatus PLACED
        incr moved
      }
    }
  }
  return $moved
}
