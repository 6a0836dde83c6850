# Clock trees of both clocks: a placed trunk on the spine and a tree per band
set stage_start 3_3_place
set ::env(SDC) constraints/flow.sdc
source flow/cavern_dwa/setup.tcl

source flow/lib/clock_trunk.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]

# Band taps
# Every core_clk sink goes to the band whose centre line is nearest, so the registers on the spine
# and beside the macro rows join the band next to them. Each band gets its own tap on the spine.
set bands [band_centres]
set spine [spine_x]
set root [[$block findBTerm core_clk] getNet]
foreach band [dict keys $bands] {
  set band_pins($band) {}
}
foreach sink [$root getITerms] {
  set inst [$sink getInst]
  set box [$inst getBBox]
  set band [nearest_band $bands [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend band_pins($band) [get_pins [$inst getName]/[[$sink getMTerm] getName]]
}
foreach band [dict keys $bands] {
  set tap($band) [trunk_buffer clock_tap_$band sg13g2_buf_16 $band_pins($band) $spine [dict get $bands $band]]
  puts [format "core_clk band %s: tap at y %.1f um, %d sinks" $band [dict get $bands $band] [llength $band_pins($band)]]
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

# Band trees
# The tree builder builds below the taps only, and fab_clk from its pin. Leaves keep the cells'
# fanout of eight within 100 um. The slew aim at the leaves is set for the slow corner so that the
# typical corner stays under 150 ps. The bands are balanced below, so no tree may wait for another.
# Nets behind the clock gates are listed too, because a gate's net gets a tree only if it is named.
# A macro gate alone would drive its macro's clock pins with over 1 ns of slew.
set tree_nets [list [[$block findBTerm fab_clk] getNet]]
foreach band [dict keys $bands] {
  lappend tree_nets [[$tap($band) findITerm X] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets $gated
    }
  }
}
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -max_skew 0.25 \
  -no_tree_balance \
  -max_slew 0.2 \
  -max_sink_slew 0.15

# Clock cells go into the rows before anything is timed on them.
detailed_placement
check_placement

# Band balance
# Each band tree has its own depth. An early band gets buffers in front of its tap until its mean
# register arrival is within 60 ps of the latest band's, on the estimated wires. A buffer adds
# about 100 ps, so a closer aim only moves the latest band.
set ::clock_tree_built 1
proc band_means {clock bands} {
  set block [ord::get_db_block]
  foreach band [dict keys $bands] {
    set sum($band) 0.0
    set count($band) 0
  }
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set box [$inst getBBox]
    set band [nearest_band $bands [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set sum($band) [expr {$sum($band) + $arrival}]
    incr count($band)
  }
  set means {}
  foreach band [dict keys $bands] {
    dict set means $band [expr {$sum($band) / max($count($band), 1)}]
  }
  return $means
}

set balance_buffers 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [band_means core_clk $bands]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "core_clk band means, round $round: [lmap {band mean} $means {format {%s %.3f} $band $mean}]"
  set added 0
  foreach {band mean} $means {
    if {$latest - $mean > 0.06} {
      lassign [$tap($band) getLocation] x y
      trunk_buffer clock_balance_$band sg13g2_buf_8 [input_pin $tap($band)] [um $x] [um $y]
      incr added
    }
  }
  if {!$added} {
    break
  }
  incr balance_buffers $added
}
puts "core_clk band balance buffers: $balance_buffers"
detailed_placement
check_placement

# Clock gates pulled up
# The tree below a clock gate is not balanced against its band, so the registers and macro behind a
# gate come late by the gate and its own tree. Each such gate is moved up its branch to the node
# whose arrival best makes up for that, never above its band's tap. A macro gate goes to the first
# node that puts its macro at least 0.1 ns ahead, and the delay buffers below take up the rest.
proc arrival_at {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    return 0.0
  }
  return $arrival
}

proc gated_arrival {gate} {
  set block [ord::get_db_block]
  set nets [list [[$gate findITerm GCLK] getNet]]
  set sum 0.0
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
        continue
      }
      set sum [expr {$sum + [arrival_at [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

estimate_parasitics -placement
set register_mean [tcl::mathfunc::max {*}[dict values [band_means core_clk $bands]]]
set pulled 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [clock_root [[$gate findITerm CLK] getNet]] ne "core_clk"} {
    continue
  }
  set clock_pin [get_pins [$gate getName]/CLK]
  set gate_arrival [arrival_at $clock_pin]
  set behind [expr {[gated_arrival $gate] - $gate_arrival}]
  set target $register_mean
  set macro [drives_macro [[$gate findITerm GCLK] getNet]]
  if {$macro} {
    set target [expr {$register_mean - 0.1}]
  }
  set required [expr {$target - $behind}]
  if {$gate_arrival - $required < 0.05} {
    continue
  }
  set net [[$gate findITerm CLK] getNet]
  set best $net
  set best_error [expr {abs($gate_arrival - $required)}]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clock_tap_* [[$driver getInst] getName]]} {
      break
    }
    set driver [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set arrival [arrival_at [get_pins [$driver getName]/A]]
    set error [expr {abs($arrival - $required)}]
    if {$macro && $arrival - $required < 0.02} {
      set best $net
      break
    }
    if {!$macro && $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [[$gate findITerm CLK] getNet]} {
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr pulled
  }
}
puts "core_clk clock gates pulled up their branch: $pulled"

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
