# Design repair, legal placement and the placed timing at the slow corner
set stage_start 3_2_scan_chains
set timing_corners slow
source flow/cavern_dwa/setup.tcl

# Capture flops at their macro's pins
# A macro's read data arrives 6.4 to 6.8 ns into the cycle at the slow corner, so each flop that
# takes it straight from a macro output is moved next to that pin, just outside the macro's pin
# edge; the legalizer then finds it a row there.
set block [ord::get_db_block]
set capture_gap [dbu $capture_gap_um]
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
      set flop [$sink getInst]
      if {$flop eq $macro || [[$sink getMTerm] getName] ne "D" || [[$flop getMaster] getName] ne $scan_flop} {
        continue
      }
      set height [[$flop getMaster] getHeight]
      if {$south} {
        set y [expr {[$macro_box yMin] - $capture_gap - $height}]
      } else {
        set y [expr {[$macro_box yMax] + $capture_gap}]
      }
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
      $flop setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "capture flops moved to their macro pins: $moved"

# Buffer trees for the resets, scan_en and other wide nets. Every net is planned anew, because
# buffering only where a limit breaks left the synchronized core reset as a chain of some 40
# buffers that took the whole cycle.
estimate_parasitics -placement
repair_design -pre_placement {*}$repair_design_options
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Setup repair on ideal clocks. It mainly splits the macros' read-data nets, whose far loads (the
# BIST compare) otherwise slow the capture flops next to the macro. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# Timing repair can leave weak buffers on long nets, so slews are repaired once more.
repair_design {*}$repair_design_options

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [report_file place_timing.rpt]
set heading [open $report w]
puts $heading "placed, slow corner, func constraints"
close $heading
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max
report_tns -max

stage_save 3_3_place
