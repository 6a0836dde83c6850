# Design repair, legal placement and the placed timing at the slow corner
set stage_start 3_2_scan_chains
set timing_corners slow
source flow/cavern_dwa/setup.tcl

source flow/lib/macro_pins.tcl

puts "capture flops moved to their macro pins: [move_to_macro_pins $scan_flop D]"

# A buffer at every port, so that no port drives or is driven by the core's own cells. Ports held by
# case analysis (test_mode, scan_en) get theirs from the buffer trees below.
buffer_ports -inputs -outputs

# Reset trees
# The synchronized core reset reaches every register of the core, and the bridge's resets a few
# hundred each. Their trees are built here and kept out of later repairs, which would otherwise
# buffer each as a chain across the die.
source flow/lib/reset_tree.tcl
set reset_nets {}
foreach net [[ord::get_db_block] getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
    # Tie cells of the registers without a reset are split later.
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set resets 0
      break
    }
  }
  if {$resets > 64} {
    lappend reset_nets $net
  }
}
set tree 0
foreach net $reset_nets {
  set name [$net getName]
  lassign [build_fanout_tree $net 8 sg13g2_buf_4 sg13g2_buf_16 reset_tree_$tree] buffers levels
  puts "reset tree $tree on $name: $buffers buffers in $levels levels"
  incr tree
}
set_dont_touch [get_nets reset_tree_*]
set_dont_touch [get_cells reset_tree_*]

# Pass-through repeaters
# Between the stages the bus crosses R4 and R5 on Metal5, where no cell can stand. Repair would put
# its repeaters over the macros, and the legalizer would then move them to the nearest rows in the
# bands and pull the wires there. Each wire gets one buffer beside its west flop and one in the
# spine on the same row instead, and repair leaves both wires alone.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set repeater [[ord::get_db] findMaster sg13g2_buf_8]
set repeaters 0
foreach flop [$block getInsts] {
  if {![string match u_wave_west.* [$flop getName]] || [[$flop getMaster] getName] ne $scan_flop} {
    continue
  }
  set far_sinks {}
  foreach sink [[[$flop findITerm Q] getNet] getITerms] {
    if {![$sink isOutputSignal] && [string match u_wave_east.* [[$sink getInst] getName]]} {
      lappend far_sinks $sink
    }
  }
  if {![llength $far_sinks]} {
    continue
  }
  lassign [$flop getLocation] west_x west_y
  set column [expr {($west_x - [$core xMin]) / (3 * [[$flop getMaster] getWidth])}]
  set driver [[$flop findITerm Q] getNet]
  foreach stop [list [list [expr {$west_x + [[$flop getMaster] getWidth]}] $west_y] \
    [list [expr {$spine_x + ($column - 1) * [dbu 40]}] $west_y]] suffix {west spine} {
    set name wave_repeater_${repeaters}_$suffix
    set buffer [odb::dbInst_create $block $repeater $name]
    set wire [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $driver
    [$buffer findITerm X] connect $wire
    $buffer setLocation {*}$stop
    $buffer setPlacementStatus PLACED
    set driver $wire
  }
  foreach sink $far_sinks {
    $sink disconnect
    $sink connect $driver
  }
  incr repeaters
}
puts "pass-through wires with repeaters beside the west stage and in the spine: $repeaters"
set_dont_touch [get_nets wave_repeater_*]
set_dont_touch [get_cells wave_repeater_*]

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

# Repair puts the buffer behind a macro output near its loads, up to 600 um from the pin, which
# breaks the pin's load limit. Each such buffer goes back to its pin.
puts "buffers moved to their macro pins: [move_to_macro_pins sg13g2_buf_* A]"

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
