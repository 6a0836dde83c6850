# Clock trees of both clocks: a placed trunk on the spine and a tree per band
set stage_start 3_3_place
set ::env(SDC) constraints/flow.sdc
source flow/cavern_dwa/setup.tcl

source flow/lib/clock_trunk.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]

# Band and quarter taps
# Every core_clk sink goes to the band whose centre line is nearest, so the registers on the spine
# and beside the macro rows join the band next to them. Each band is cut across its width into four
# quarters, each with its own tap on the band's centre line. Trees that spanned a whole band had
# wires of 1.5 to 2.3 mm at their top levels, which took 0.3 to 0.45 ns each once routed.
set bands [band_centres]
set spine [spine_x]
set quarter [expr {[um [[core_box] dx]] / 4.0}]
set root [[$block findBTerm core_clk] getNet]
foreach sink [$root getITerms] {
  set inst [$sink getInst]
  lappend group_pins([inst_group $bands $inst]) [get_pins [$inst getName]/[[$sink getMTerm] getName]]
}

# In each half band an arm drives the inner quarter's tap through a pad buffer and the outer one's
# through a relay, so both taps sit the same number of stages from the band tap on the spine.
set quarter_taps {}
foreach band [dict keys $bands] {
  set y [dict get $bands $band]
  set arms {}
  foreach side {W E} sign {-1 1} {
    foreach ring {1 2} {
      set group ${band}_$side$ring
      if {![info exists group_pins($group)]} {
        error "no core_clk sinks in quarter $group"
      }
      set x [expr {$spine + $sign * ($ring - 0.5) * $quarter}]
      set tap($group) [trunk_buffer clock_tap_$group sg13g2_buf_16 $group_pins($group) $x $y]
      lappend quarter_taps $group
      puts [format "core_clk quarter %s: tap at %.1f %.1f um, %d sinks" $group $x $y [llength $group_pins($group)]]
    }
    set inner_x [expr {$spine + $sign * 0.5 * $quarter}]
    set relay [trunk_buffer clock_relay_${band}_$side sg13g2_buf_16 [input_pin $tap(${band}_${side}2)] \
      [expr {$spine + $sign * $quarter}] $y]
    set pad [trunk_buffer clock_pad_${band}_$side sg13g2_buf_16 [input_pin $tap(${band}_${side}1)] $inner_x $y]
    set arm [trunk_buffer clock_arm_${band}_$side sg13g2_buf_16 [list [input_pin $relay] [input_pin $pad]] $inner_x $y]
    lappend arms [input_pin $arm]
  }
  set tap($band) [trunk_buffer clock_tap_$band sg13g2_buf_16 $arms $spine $y]
}

# Trunk up the spine
# From the south pin the trunk climbs to a hub halfway between bands K and T, where it splits north
# and south. Each arm stops at the inner band, and a relay takes it on to the outer band. The inner
# bands get a pad buffer in place of the relay, so every tap sits the same number of stages from
# the pin.
set north_y [dict get $bands K]
set south_y [dict get $bands T]
set hub_y [expr {($north_y + $south_y) / 2.0}]
set relay_north [trunk_buffer clock_relay_L sg13g2_buf_16 [input_pin $tap(L)] $spine \
  [expr {($north_y + [dict get $bands L]) / 2.0}]]
set relay_south [trunk_buffer clock_relay_M sg13g2_buf_16 [input_pin $tap(M)] $spine \
  [expr {($south_y + [dict get $bands M]) / 2.0}]]
set pad_north [trunk_buffer clock_pad_K sg13g2_buf_16 [input_pin $tap(K)] $spine $north_y]
set pad_south [trunk_buffer clock_pad_T sg13g2_buf_16 [input_pin $tap(T)] $spine $south_y]
set arm_north [trunk_buffer clock_arm_north sg13g2_buf_16 [list [input_pin $relay_north] [input_pin $pad_north]] \
  $spine $north_y]
set arm_south [trunk_buffer clock_arm_south sg13g2_buf_16 [list [input_pin $relay_south] [input_pin $pad_south]] \
  $spine $south_y]
set next [trunk_buffer clock_hub sg13g2_buf_16 [list [input_pin $arm_north] [input_pin $arm_south]] $spine $hub_y]

# Stages of at most 420 um below the hub; the last one sits at the pin.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[um [$port_box yMax]] + 20.0}]
set stages [expr {int(ceil(($hub_y - $port_y) / 420.0))}]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set fraction [expr {double($stage) / $stages}]
  set next [trunk_buffer clock_trunk_$stage sg13g2_buf_16 [input_pin $next] \
    [expr {$port_x + ($spine - $port_x) * $fraction}] [expr {$port_y + ($hub_y - $port_y) * $fraction}]]
}
puts [format "core_clk trunk: %d stages from the pin to the hub at y %.1f um" $stages $hub_y]
detailed_placement

# Gated trees, then band trees
# The tree builder builds below the quarter taps only, and fab_clk from its pin. The nets behind the clock
# gates get their trees first, because a gate's net gets a tree only if it is named and a macro gate
# alone would drive its clock pins with over 1 ns of slew. The band trees then see those trees as
# the gates' insertion delay and put the gates early. Leaves keep the cells' fanout of eight within
# 100 um. The slew aims are set for the slow corner, so that the typical corner stays well under
# 150 ps. The bands are balanced below, so no tree may wait for another.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}
set tree_nets [list fab_clk]
foreach group $quarter_taps {
  lappend tree_nets [[[$tap($group) findITerm X] getNet] getName]
}
set tree_options {
  -root_buf sg13g2_buf_16
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -sink_clustering_size 8
  -sink_clustering_max_diameter 100
  -max_skew 0.25
  -no_tree_balance
  -max_slew 0.15
  -max_sink_slew 0.13
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options

# Clock cells go into the rows before anything is timed on them.
detailed_placement
check_placement

# Quarter balance
# Each quarter's tree has its own depth. An early quarter gets buffers in front of its tap until its
# mean register arrival is within 60 ps of the latest quarter's before balancing, on the estimated
# wires. The aim stays fixed, because a buffer adds about 100 ps and a moving aim runs away.
set ::clock_tree_built 1
proc group_means {clock bands} {
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set arrival [get_property $pin arrival_max_rise]
    if {[[$inst getMaster] isBlock] || $arrival eq ""} {
      continue
    }
    set group [inst_group $bands $inst]
    if {![info exists count($group)]} {
      set count($group) 0
      set sum($group) 0.0
    }
    incr count($group)
    set sum($group) [expr {$sum($group) + $arrival}]
  }
  set means {}
  foreach group [lsort [array names count]] {
    dict set means $group [expr {$sum($group) / $count($group)}]
  }
  return $means
}

set balance_buffers 0
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[dict values [group_means core_clk $bands]]]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [group_means core_clk $bands]
  puts "core_clk quarter means, round $round: [lmap {group mean} $means {format {%s %.3f} $group $mean}]"
  set added 0
  foreach {group mean} $means {
    if {$latest - $mean > 0.06} {
      lassign [$tap($group) getLocation] x y
      trunk_buffer clock_balance_$group sg13g2_buf_8 [input_pin $tap($group)] [um $x] [um $y]
      incr added
    }
  }
  if {!$added} {
    break
  }
  incr balance_buffers $added
}
puts "core_clk quarter balance buffers: $balance_buffers"
detailed_placement
check_placement

# SRAM clock offset
# Each SRAM clock gate sits near the top of its branch, so the tree clocks the macros some 0.35 ns
# ahead of the registers' mean arrival. Buffers in front of each gate bring its macro to 0.1 ns ahead
# of that mean, inside the 0.2 ns that the plan allows, so the read paths keep a little of the lead
# and the skew over all sinks stays within the limit.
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
