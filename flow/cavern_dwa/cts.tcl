# Clock trees of both clocks
set stage_start 3_3_place
set ::env(SDC) constraints/flow.sdc
source flow/cavern_dwa/setup.tcl

# The tree of core_clk starts at its pin on the south edge and climbs the spine to the centre of its
# sinks, from where it branches into the bands. Clusters of eight keep the fanout limit of the cells,
# and the skew bound leaves room for routing within the specification's 0.6 ns. Leaf clusters stay
# within 100 um, because the capture flops lined up along a macro's pin edge otherwise share leaves
# whose nets reach 0.3 pF. A buffer every 200 um on the upper levels was tried: it doubled the
# latency, and the detailed router still had over 60,000 violations after its second iteration.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -max_skew 0.35 \
  -max_slew 0.25

# Clock cells go into the rows before anything is timed on them.
detailed_placement
check_placement

# SRAM clock offset
# Each SRAM clock gate sits near the top of its branch, so the tree clocks the macros some 0.35 ns
# ahead of the registers' mean arrival. Buffers in front of each gate bring its macro to 0.1 ns ahead
# of that mean, inside the 0.2 ns that the plan allows, so the read paths keep a little of the lead
# and the skew over all sinks stays within the limit.
source flow/lib/scan.tcl
set ::clock_tree_built 1
estimate_parasitics -placement

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set register_mean [mean_register_arrival core_clk]
set sram_target [expr {$register_mean - 0.1}]
puts [format "core_clk: mean register arrival %.3f ns, SRAM clock target %.3f ns" $register_mean $sram_target]

set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [drives_macro [[$inst findITerm GCLK] getNet]]} {
    lappend sram_gates $inst
  }
}
set delay_buffers 0
foreach gate $sram_gates {
  set gate_name [$gate getName]
  set macro_pins [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]
  set before [tcl::mathfunc::max {*}[lmap pin $macro_pins {get_property $pin arrival_max_rise}]]
  set arrival $before
  set added 0
  while {$sram_target - $arrival > 0.04 && $added < 6} {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $gate_name/CLK] \
      -location [list [um $x] [um $y]] -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::max {*}[lmap pin $macro_pins {get_property $pin arrival_max_rise}]]
    incr added
  }
  incr delay_buffers $added
  puts [format "%s: %d buffers, macro clock %.3f -> %.3f ns" $gate_name $added $before $arrival]
}
puts "SRAM clock delay buffers: $delay_buffers"

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew

stage_save 4_1_cts
