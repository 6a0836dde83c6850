# Power grid and supply pins
set stage_start 2_4_scan
source flow/cavern_dwa/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top strap widths for the virus load, in place of the floorplan estimates. Most of the drop is
# spread from the six taps through these two layers, and TopMetal1 also needs 25% density.
set top1_strap_width 12.0
set top2_strap_width 24.0

# TopMetal1 straps come in pairs (VDD, then VSS) at a pitch that divides a sixth of the die, so one
# pair is centred on each sixth. The supply pins sit on those pairs.
set die [[ord::get_db_block] getDieArea]
set core [core_box]
set die_width [um [$die dx]]
set sixth [expr {$die_width / 6.0}]
proc on_grid {value} {
  return [expr {round($value * 100.0) / 100.0}]
}
set top1_pitch [on_grid [expr {$sixth / max(1, round($sixth / $top1_strap_pitch))}]]
# Spacing rounds down, so that a pair of straps never needs more than the pitch.
set top1_spacing [expr {floor(($top1_pitch / 2.0 - $top1_strap_width) * 100.0) / 100.0}]
# The grid step puts the first strap's centre half a pitch past the offset.
set vdd_centre [expr {$sixth - ($top1_strap_width + $top1_spacing) / 2.0 - [um [$core xMin]]}]
set top1_offset [on_grid [expr {fmod($vdd_centre - $top1_pitch / 2.0 + 10 * $top1_pitch, $top1_pitch)}]]

# Core grid: rails, TopMetal1 north-south, TopMetal2 east-west
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# No Metal5 straps over the rows: lying between the rails, they joined only TopMetal1 straps to
# each other and took Metal5 tracks.
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_strap_width -pitch $top1_pitch \
  -offset $top1_offset -spacing $top1_spacing -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
  -offset [expr {$top2_strap_pitch / 4.0}] -spacing [expr {$top2_strap_pitch / 2.0 - $top2_strap_width}]
# The rails' via stacks keep 14 cuts, as under the old 6 um straps. Spanning the whole strap, their
# pads cut the vertical Metal2 and Metal4 tracks by a sixth and global routing overflow rose by 70%.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 14
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across each macro picks up its Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}] -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pins: three on the north edge and three on the south edge for each rail
set block [ord::get_db_block]
set top1 [[[ord::get_db] getTech] findLayer TopMetal1]
set pin_length [expr {min($supply_pin_length, $core_margin)}]
set supply_pin_width 6.0
foreach {rail shift} [list VDD -1 VSS 1] {
  set net [$block findNet $rail]
  # The grid step already made the rail's port, without shapes.
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $rail]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $top1 && ![$sbox isVia]} {
        lappend straps [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  foreach fraction $supply_pin_fractions {
    set target [dbu [expr {$die_width * $fraction + $shift * ($top1_strap_width + $top1_spacing) / 2.0}]]
    set best ""
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      set off [expr {abs(($x0 + $x1) / 2 - $target)}]
      if {$y0 <= [$die yMin] && $y1 >= [$die yMax] && ($best eq "" || $off < [lindex $best 0])} {
        set best [list $off $x0 $x1]
      }
    }
    if {$best eq "" || [lindex $best 0] > [dbu 1.0]} {
      error "no full-height TopMetal1 strap of $rail at [format %.1f [expr {$fraction * 100}]]% of the width"
    }
    # The taps keep the chip grid's width, whatever the strap's.
    lassign $best off x0 x1
    set centre [expr {($x0 + $x1) / 2}]
    set x0 [expr {$centre - [dbu $supply_pin_width] / 2}]
    set x1 [expr {$centre + [dbu $supply_pin_width] / 2}]
    foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + [dbu $pin_length]}] [expr {[$die yMax] - [dbu $pin_length]}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top1 $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
    }
  }
}

stage_save 2_5_pdn
