# Clock trees of both clocks
set stage_start 3_3_place
set ::env(SDC) constraints/flow.sdc
source flow/cavern_dwa/setup.tcl

source flow/lib/clock_trunk.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]
set bands [band_centres]
set spine [spine_x]

# Band taps
# Every sink of core_clk joins the band whose centre line is nearest, which puts the registers on the
# spine and along the macro rows into the band beside them. Each band gets a tap on the spine.
set root [[$block findBTerm core_clk] getNet]
foreach band [dict keys $bands] {
  set band_pins($band) {}
}
foreach sink [$root getITerms] {
  if {[$sink isOutputSignal]} continue
  set inst [$sink getInst]
  lappend band_pins([inst_band $bands $inst]) [get_pins [$inst getName]/[[$sink getMTerm] getName]]
}
foreach band [dict keys $bands] {
  set tap($band) [trunk_buffer clock_tap_$band sg13g2_buf_16 $band_pins($band) $spine [dict get $bands $band]]
  puts [format "core_clk band %s: tap at y %.1f um, %d sinks" $band [dict get $bands $band] [llength $band_pins($band)]]
}

# Trunk up the spine
# The trunk climbs from the south pin to a hub halfway between bands K and T and splits there. Each
# arm feeds the inner band through a pad buffer and the outer band through a relay halfway out, so
# every tap is the same number of stages from the pin.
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

# Stages of at most 420 um from the pin to the hub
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

# Trunk cells are placed by hand and stay where they are.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(tap|relay|pad|arm|hub|trunk)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Band trees
# The tree builder works below the taps and from the fab_clk pin. A net behind a clock gate gets a
# tree only if it is named, so every gated net is listed. An SRAM gate left alone drove its macro's
# clock pins with 3 ns of slew. Leaves drive eight sinks at most within
# 100 um, as the cells' fanout limit asks. The slew aims are set for the slow corner.
set tree_nets [list [[[$block findBTerm fab_clk] getNet] getName]]
foreach band [dict keys $bands] {
  lappend tree_nets [[output_net $tap($band)] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -max_skew 0.3 \
  -no_tree_balance \
  -max_slew 0.2 \
  -max_sink_slew 0.15

# Clock cells go into the rows before anything is timed on them.
detailed_placement
check_placement
set ::clock_tree_built 1

# Band balance
# Each band tree has its own depth. A band whose mean register arrival is more than 60 ps ahead of
# the latest band gets a buffer in front of its tap, one a round. The aim is fixed before the
# first round, because a buffer adds about 100 ps and a moving aim runs away.
proc band_means {clock bands} {
  set block [ord::get_db_block]
  foreach band [dict keys $bands] {
    set sum($band) 0.0
    set count($band) 0
  }
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set arrival [get_property $pin arrival_max_rise]
    if {[[$inst getMaster] isBlock] || $arrival eq ""} continue
    set band [inst_band $bands $inst]
    set sum($band) [expr {$sum($band) + $arrival}]
    incr count($band)
  }
  set means {}
  foreach band [dict keys $bands] {
    dict set means $band [expr {$sum($band) / max($count($band), 1)}]
  }
  return $means
}

estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[dict values [band_means core_clk $bands]]]
set balance_buffers 0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set means [band_means core_clk $bands]
  puts "core_clk band means, round $round: [lmap {band mean} $means {format {%s %.3f} $band $mean}]"
  set added 0
  foreach {band mean} $means {
    if {$latest - $mean > 0.06} {
      lassign [$tap($band) getLocation] x y
      trunk_buffer clock_balance_$band sg13g2_buf_8 [input_pin $tap($band)] [um $x] [um $y]
      incr added
    }
  }
  if {!$added} break
  incr balance_buffers $added
}
puts "core_clk band balance buffers: $balance_buffers"
detailed_placement
check_placement

# SRAM clock offset
# Each SRAM clock gate sits near the top of its branch, so the tree clocks the macros some 0.35 ns
# ahead of the registers' mean arrival. Buffers in front of each gate bring its macro to 0.1 ns ahead
# of that mean, inside the 0.2 ns that the plan allows, so the read paths keep a little of the lead
# and the skew over all sinks stays within the limit. A buffer adds about 0.12 ns, so one goes in
# only while the macro is more than half of that short of the aim.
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

# Macro clock pins behind a gate, through the buffers of its tree
proc macro_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $pins
}

set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [llength [macro_clock_pins $inst]]} {
    lappend sram_gates $inst
  }
}
set delay_buffers 0
foreach gate $sram_gates {
  set gate_name [$gate getName]
  set macro_pins [macro_clock_pins $gate]
  set before [tcl::mathfunc::max {*}[lmap pin $macro_pins {get_property $pin arrival_max_rise}]]
  set arrival $before
  set added 0
  while {$sram_target - $arrival > 0.06 && $added < 6} {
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

# Macro clocks once the delay buffers are legalized
estimate_parasitics -placement
foreach gate $sram_gates {
  set macro_pins [macro_clock_pins $gate]
  puts [format "%s: macro clock %.3f ns, target %.3f" [$gate getName] \
    [tcl::mathfunc::max {*}[lmap pin $macro_pins {get_property $pin arrival_max_rise}]] $sram_target]
}
report_clock_skew

stage_save 4_1_cts
