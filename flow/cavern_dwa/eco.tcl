# ECO on the routed block: split the reset trees' top nets, and strengthen the clock leaves
# whose sinks see too much slew
set stage_start 5_2_route
set ::env(SDC) constraints/flow.sdc
set ::clock_tree_built 1
source flow/cavern_dwa/setup.tcl
source flow/lib/extraction.tcl

puts "cut layers with the LEF's resistance: [use_lef_via_resistance $tech_lef]"

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# The root of a reset tree sits at the middle of its top buffers, which lie across the die. Alone it
# drove some 7 mm of wire to six of them, and the far inputs saw 3.05 ns of slew at the slow corner
# against the cells' 2.507 (sign-off's electrical check). Top buffers more than a quarter of the
# core's width west or east of the root are moved behind a new buffer for each side, placed halfway
# between the root and the middle of its group. The rest of the routed block stays as it is.
set reach [expr {[dbu [expr {[um [[core_box] dx]] / 4.0}]]}]

# Clock leaves
# The tree builder aims its leaves at 120 ps of slew on estimated wires, and a few long leaves
# read 180 to 240 ps at the slow corner once routed and extracted, where the clock plan aims at
# 150 ps at every corner. The driver of each clock net whose sinks see more than 140 ps at the slow
# corner takes the next larger buffer, or the one after it above 200 ps (a trial took a leaf from
# 237 to 160 ps with one step); it moves to a legal site, and its two nets are routed anew. Where
# the driver is already the largest buffer, the sinks over the limit move to a second driver
# beside it, fed from the same net.
extract_corners $rc_rules {slow}
set_propagated_clock [all_clocks]
set leaf_slew_limit 0.14
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set largest_clock_buffer sg13g2_buf_16
set far_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_resized {}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $stronger $master] && $master ne $largest_clock_buffer} continue
  set worst 0.0
  set far {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    # Only clock pins of registers and clock gates count here: a buffer of the tree is balanced
    # with its siblings and keeps its driver.
    if {$slew ne "" && $slew > $leaf_slew_limit && ![string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend far [get_full_name $pin]
    }
  }
  if {$worst <= $leaf_slew_limit} continue
  if {$master eq $largest_clock_buffer && ![llength $far]} continue
  if {$master eq $largest_clock_buffer} {
    # The driver is already the largest buffer: the sinks over the limit get a driver of their own,
    # beside the first and fed from the same net, so their wire carries no other load.
    set input_net [[$inst findITerm A] getNet]
    set far_net [odb::dbNet_create $block [$net getName]_far]
    $far_net setSigType CLOCK
    set far_buffer [odb::dbInst_create $block $far_master [$inst getName]_far]
    [$far_buffer findITerm A] connect $input_net
    [$far_buffer findITerm X] connect $far_net
    foreach name $far {
      set cut [string last / $name]
      set sink [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      set iterm [$sink findITerm [string range $name [expr {$cut + 1}] end]]
      $sink setDoNotTouch 0
      $iterm disconnect
      $iterm connect $far_net
    }
    lassign [$inst getLocation] x y
    $far_buffer setLocation $x $y
    $far_buffer setPlacementStatus PLACED
    lappend leaf_resized $far_buffer
    foreach changed [list $net $far_net $input_net] {
      if {[lsearch -exact $leaf_nets $changed] < 0} {
        lappend leaf_nets $changed
      }
    }
    puts [format "clock net %s: %.0f ps at the slow corner, %d sink(s) moved to %s (%s)" [$net getName] \
      [expr {$worst * 1000}] [llength $far] [$far_buffer getName] [$far_master getName]]
    continue
  }
  set new_name [dict get $stronger $master]
  if {$worst > 0.2 && [dict exists $stronger $new_name]} {
    set new_name [dict get $stronger $new_name]
  }
  set new_master [[ord::get_db] findMaster $new_name]
  $inst setDoNotTouch 0
  $inst swapMaster $new_master
  $inst setPlacementStatus PLACED
  lappend leaf_resized $inst
  lappend leaf_nets $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $leaf_nets [$iterm getNet]] < 0} {
      lappend leaf_nets [$iterm getNet]
    }
  }
  puts [format "clock net %s: %.0f ps at the slow corner, %s now %s" [$net getName] [expr {$worst * 1000}] \
    [$inst getName] [$new_master getName]]
}
puts "clock leaf drivers strengthened or added: [llength $leaf_resized]"

set_global_routing_layer_adjustment Metal2 0.11
set_global_routing_layer_adjustment Metal3 0.09
set_global_routing_layer_adjustment Metal4-Metal5 0
global_route -start_incremental

set added {}
set changed_nets {}
foreach root_net [$block getNets] {
  if {![string match reset_tree_*_root_out [$root_net getName]]} continue
  set driver [$root_net getFirstOutput]
  lassign [[$driver getInst] getLocation] root_x root_y
  set groups [dict create west {} east {}]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {$x < $root_x - $reach} {
      dict lappend groups west $iterm
    } elseif {$x > $root_x + $reach} {
      dict lappend groups east $iterm
    }
  }
  set prefix [string range [$root_net getName] 0 end-[string length _root_out]]
  $root_net setDoNotTouch 0
  dict for {side loads} $groups {
    if {![llength $loads]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($root_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($root_y + $sum_y / [llength $loads]) / 2}]
    set name ${prefix}_$side
    set net [odb::dbNet_create $block ${name}_out]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    # The tree's buffers are kept from repair, and are freed for the reconnection alone.
    foreach iterm $loads {
      set load [$iterm getInst]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $load setDoNotTouch 1
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    lappend added $buffer
    lappend changed_nets $net
    puts [format "%s: %d top buffers behind %s at (%.1f, %.1f) um" [$root_net getName] [llength $loads] \
      $name [um $x] [um $y]]
  }
  $root_net setDoNotTouch 1
  if {[lsearch -exact $changed_nets $root_net] < 0} {
    lappend changed_nets $root_net
  }
}
if {![llength $added]} {
  error "no reset tree root net with top buffers beyond [um $reach] um"
}

# Legal sites for the new buffers and the strengthened clock drivers alone: every other cell is
# locked while the placer runs.
set statuses {}
set movable [concat $added $leaf_resized]
foreach net $leaf_nets {
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $movable $inst] >= 0} continue
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach buffer $added {
  lassign [$buffer getLocation] x y
  puts [format "%s legalized at (%.1f, %.1f) um" [$buffer getName] [um $x] [um $y]]
}
check_placement

# Routes of the changed nets are dropped and routed anew.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -droute_end_iter $droute_end_iter \
  -droute_time_limit $droute_time_limit \
  -output_drc [report_file eco_drc.rpt] \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -verbose 1

set antenna_nets [check_antennas]
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < 3} {
  incr antenna_round
  puts "antenna round $antenna_round: $antenna_nets nets"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route \
    -droute_end_iter $droute_end_iter \
    -droute_time_limit $droute_time_limit \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1
  set antenna_nets [check_antennas]
}
check_antennas -verbose -report_file [report_file antenna.rpt]
puts "antenna violations after the ECO: $antenna_nets"
detailed_route -check_only -output_drc [report_file route_drc.rpt]

# Late capture registers
# A few capture registers of the labeler's wide set updates can end the routed repair just short,
# by up to about 0.1 ns at the slow corner, while their clock reaches them earlier than that of the
# registers that launch into them. On the routed and extracted block, each register that ends a
# path under the target takes a later clock, through one small buffer in front of its clock pin
# for every 0.1 ns that it lacks, where its own paths onward keep that much setup slack and its
# inputs that much hold slack at the fast corner (0.07 ns a buffer), each with 0.1 ns to spare.
# Registers that fail either test are listed and left as they are.
extract_corners $rc_rules {slow fast}
set_propagated_clock [all_clocks]
set late_target 0.05
set late_stage_delay 0.1
set late_stage_early 0.07
set late_stages_max 3
set late_margin 0.1
set late_registers {}
set late_ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $late_target -sort_by_slack] {
  set register [get_cells -of_objects [get_property $path endpoint]]
  set name [get_full_name $register]
  if {[lsearch -exact $late_ends $name] >= 0} continue
  lappend late_ends $name
  if {![string match sg13g2_sdfrbpq_* [get_property $register ref_name]]} {
    puts "late end $name: no register, left"
    continue
  }
  set slack [get_property $path slack]
  set stages [expr {max(1, int(ceil(($late_target - $slack) / $late_stage_delay)))}]
  set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
  set onward [find_timing_paths -from $clock_pin -path_delay max -corner slow]
  set onward_slack [expr {[llength $onward] ? [get_property [lindex $onward 0] slack] : 1e9}]
  set inputs [lsearch -all -inline -not -exact [get_pins -of_objects $register -filter "direction == input"] $clock_pin]
  set early [find_timing_paths -to $inputs -path_delay min -corner fast]
  set early_slack [expr {[llength $early] ? [get_property [lindex $early 0] slack] : 1e9}]
  set fits [expr {$stages <= $late_stages_max &&
                  $onward_slack >= $stages * $late_stage_delay + $late_margin &&
                  $early_slack >= $stages * $late_stage_early + $late_margin}]
  puts [format "late end %s: setup %.3f ns, onward %.3f, hold at the fast corner %.3f, %d buffer(s)%s" \
    $name $slack $onward_slack $early_slack $stages [expr {$fits ? "" : ", left"}]]
  if {$fits} {
    lappend late_registers [list $name $stages]
  }
}
puts "late capture registers to take a later clock: [llength $late_registers] of [llength $late_ends] late ends"

global_route -start_incremental
set late_master [[ord::get_db] findMaster sg13g2_buf_1]
set eco_cells {}
set eco_nets {}
foreach entry $late_registers {
  lassign $entry name stages
  set register [$block findInst $name]
  set clock_iterm [$register findITerm CLK]
  set feed [$clock_iterm getNet]
  lassign [$register getLocation] x y
  $register setDoNotTouch 0
  $clock_iterm disconnect
  lappend eco_nets $feed
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set index [expr {[llength $eco_cells] + 1}]
    set buffer [odb::dbInst_create $block $late_master late_clock_$index]
    set net [odb::dbNet_create $block late_clock_${index}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend eco_cells $buffer
    lappend eco_nets $net
    set feed $net
  }
  $clock_iterm connect $feed
}
puts "buffers for later clocks: [llength $eco_cells]"

# Slew, load and hold
# The routed repair can stop with a few pins over their slew or load limits, and with hold at an
# SRAM's inputs a few ps short at the fast corner, where its own extraction, one model with the
# slow corner's capacitance, reads hold up to 0.08 ns better than each corner's own. This round
# mends them on each corner's parasitics. Only the cells that it adds or changes move, and their
# nets are routed anew with those of the later clocks.
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $nets]
}
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 0.02

# Hold in scan shift
# In scan shift the clock gates are held open, so the mean clock arrival that the ports' budgets count
# from is not the one of the layout constraints. Hold is repaired under the shift constraints as well,
# and the layout constraints come back after.
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin 0.02
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict unset before $name
    continue
  }
  if {[dict exists $before $name]} {
    dict unset before $name
  }
  incr repaired
  lappend eco_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend eco_nets [$iterm getNet]
    }
  }
}
dict for {name entry} $before {
  foreach net_name [lindex $entry 1] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      lappend eco_nets $net
    }
  }
}
puts "cells added or changed by the repair: $repaired, removed: [dict size $before]"

# The new and changed cells alone are legalized, and the nets that they touch are routed anew.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} continue
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement
foreach net [lsort -unique $eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -droute_end_iter $droute_end_iter \
  -droute_time_limit $droute_time_limit \
  -output_drc [report_file eco_drc.rpt] \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -verbose 1
set antenna_nets [check_antennas -verbose -report_file [report_file antenna.rpt]]
puts "antenna violations after the later clocks and the repair: $antenna_nets"
detailed_route -check_only -output_drc [report_file route_drc.rpt]
set changed_nets [concat $changed_nets [lsort -unique $eco_nets]]

stage_save 5_3_eco

# Timing and the limits on the changed nets, each corner with its own capacitance
extract_corners $rc_rules $timing_corners
set report [report_file eco_timing.rpt]
set heading [open $report w]
puts $heading "after the ECO, slow and fast corners, layout constraints, extracted wires with each corner's capacitance"
close $heading
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach net $changed_nets {
  report_net -digits 3 [$net getName] >> $report
}
report_worst_slack -max
report_worst_slack -min
