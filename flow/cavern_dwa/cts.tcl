# Clock trees of both clocks
set stage_start 3_3_place
set ::env(SDC) constraints/flow.sdc
source flow/cavern_dwa/setup.tcl

source flow/lib/clock_trunk.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]
set bands [band_centres]
set spine [spine_x]

# Gated branches
# The tree builder leaves every net behind a clock gate as it finds it, and counts the time behind a
# gate when it balances the gate against the registers. So each gate gets one buffer at the middle
# of its loads in each band, and no tree of its own: the builder's tree below a gate of five registers came out
# four levels deep, with 0.5 to 1 ns of detour. An SRAM gate moves to its macro's clock pins, 25 um
# off the pin edge, because the placer leaves it beside its enable logic, up to 1,800 um away.
set sram_gates {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [input_iterms $gated]
  if {[drives_macro $gated]} {
    lassign [pins_centre $loads] x y
    set macro_box [[[lindex $loads 0] getInst] getBBox]
    set pin_y [um [[[lindex $loads 0] getBBox] yMin]]
    if {$pin_y - [um [$macro_box yMin]] < [um [$macro_box yMax]] - $pin_y} {
      set y [expr {[um [$macro_box yMin]] - 25.0}]
    } else {
      set y [expr {[um [$macro_box yMax]] + 25.0}]
    }
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    lappend sram_gates $gate
    trunk_buffer clock_gated sg13g2_buf_8 [timer_pins $loads] $x $y
    continue
  }

  # A gate whose registers lie on both sides of a macro row gets a buffer in each band, and a strong
  # buffer beside the gate drives the wire around the macro. With one buffer between the groups, the
  # skid registers of the record output saw 170 ps of slew, and with the gate driving both buffers
  # itself the far group came 1 ns late.
  set groups {}
  foreach load $loads {
    dict lappend groups [nearest_band $bands [um [[$load getBBox] yMin]]] $load
  }
  set heads {}
  dict for {band group} $groups {
    lassign [pins_centre $group] x y
    set cell sg13g2_buf_4
    if {[pins_span $group] > 200.0} {
      set cell sg13g2_buf_8
    }
    lappend heads [input_pin [trunk_buffer clock_gated $cell [timer_pins $group] $x $y]]
  }
  if {[llength $heads] > 1} {
    lassign [$gate getLocation] x y
    trunk_buffer clock_gated sg13g2_buf_8 $heads [um $x] [um $y]
  }
}

# SRAM feeds
# Each SRAM gate hangs on a chain of its own from its band's point on the spine, beside the tap, so
# that the macro clock comes well ahead of the band tree and delay buffers can then set it.
set root [[$block findBTerm core_clk] getNet]
foreach band [dict keys $bands] {
  set feed_heads($band) {}
}
set feed_count 0
set sram_band {}
foreach gate $sram_gates {
  set pin_y [um [[[lindex [input_iterms [[$gate findITerm GCLK] getNet]] 0] getBBox] yMin]]
  set band [nearest_band $bands $pin_y]
  dict set sram_band $gate $band
  lassign [$gate getLocation] x y
  lappend feed_heads($band) [input_pin [feed_chain clock_feed_$feed_count [get_pins [$gate getName]/CLK] \
    [um $x] [um $y] $spine [dict get $bands $band] 350.0]]
  incr feed_count
}

# Band taps
# Every other sink of core_clk joins the band whose centre line is nearest, which puts the registers
# on the spine and along the macro rows into the band beside them. Each band gets a tap on the spine.
foreach band [dict keys $bands] {
  set band_pins($band) {}
}
foreach sink [$root getITerms] {
  if {[$sink isOutputSignal]} continue
  set inst [$sink getInst]
  if {[string match clock_feed_* [$inst getName]]} continue
  lappend band_pins([inst_band $bands $inst]) [get_pins [$inst getName]/[[$sink getMTerm] getName]]
}
foreach band [dict keys $bands] {
  set tap($band) [trunk_buffer clock_tap_$band sg13g2_buf_16 $band_pins($band) $spine [dict get $bands $band]]
  puts [format "core_clk band %s: tap at y %.1f um, %d sinks, %d SRAM feeds" $band [dict get $bands $band] \
    [llength $band_pins($band)] [llength $feed_heads($band)]]
}

# Trunk up the spine
# The trunk climbs from the south pin to a hub halfway between bands K and T and splits there. Each
# arm feeds the inner band through a pad buffer and the outer band through a relay halfway out, so
# every tap is the same number of stages from the pin. The SRAM feeds start beside their tap.
set north_y [dict get $bands K]
set south_y [dict get $bands T]
set hub_y [expr {($north_y + $south_y) / 2.0}]
set relay_north [trunk_buffer clock_relay_L sg13g2_buf_16 [list [input_pin $tap(L)] {*}$feed_heads(L)] $spine \
  [expr {($north_y + [dict get $bands L]) / 2.0}]]
set relay_south [trunk_buffer clock_relay_M sg13g2_buf_16 [list [input_pin $tap(M)] {*}$feed_heads(M)] $spine \
  [expr {($south_y + [dict get $bands M]) / 2.0}]]
set pad_north [trunk_buffer clock_pad_K sg13g2_buf_16 [list [input_pin $tap(K)] {*}$feed_heads(K)] $spine $north_y]
set pad_south [trunk_buffer clock_pad_T sg13g2_buf_16 [list [input_pin $tap(T)] {*}$feed_heads(T)] $spine $south_y]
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

# Trunk and feed cells are placed by hand and stay where they are.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(tap|relay|pad|arm|hub|trunk|feed)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Band trees
# The tree builder works below the taps and from the fab_clk pin. Leaves drive eight sinks at most
# within 80 um, as the cells' fanout limit asks, and the slew aims are set for the slow corner with
# room for the routed wires: leaves built to 150 ps read 230 ps once routed.
set tree_nets [list [[[$block findBTerm fab_clk] getNet] getName]]
foreach band [dict keys $bands] {
  lappend tree_nets [[output_net $tap($band)] getName]
}
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 80 \
  -max_skew 0.3 \
  -no_tree_balance \
  -max_slew 0.15 \
  -max_sink_slew 0.12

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
# Each macro is set 0.1 ns ahead of the mean register arrival of its band, so the read paths keep a
# little of the lead and the skew over all sinks stays within the limit. The insertion each macro
# needs comes from the arrivals on the built tree. Buffers go in front of the gate's clock pin, about
# 0.1 ns each, while the macro is more than 60 ps short of its aim.
proc gate_macro_pins {gate} {
  set pins {}
  foreach iterm [input_iterms [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[$inst findITerm X] ne "NULL"} {
      lappend pins {*}[timer_pins [input_iterms [[$inst findITerm X] getNet]]]
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

estimate_parasitics -placement
set means [band_means core_clk $bands]
set delay_buffers 0
foreach gate $sram_gates {
  set gate_name [$gate getName]
  set macro_pins [gate_macro_pins $gate]
  set band [dict get $sram_band $gate]
  set target [expr {[dict get $means $band] - 0.1}]
  set before [latest_arrival $macro_pins]
  set arrival $before
  set added 0
  while {$target - $arrival > 0.06 && $added < 10} {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $gate_name/CLK] \
      -location [list [um $x] [um $y]] -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
    set arrival [latest_arrival $macro_pins]
    incr added
  }
  incr delay_buffers $added
  puts [format "%s: band %s, needs %+.3f ns, %d buffers, macro clock %.3f -> %.3f ns, target %.3f" $gate_name $band \
    [expr {$target - $before}] $added $before $arrival $target]
}
puts "SRAM clock delay buffers: $delay_buffers"

detailed_placement
check_placement

# Macro clocks once the delay buffers are legalized
estimate_parasitics -placement
set means [band_means core_clk $bands]
puts "core_clk band means: [lmap {band mean} $means {format {%s %.3f} $band $mean}]"
foreach gate $sram_gates {
  puts [format "%s: macro clock %.3f ns" [$gate getName] [latest_arrival [gate_macro_pins $gate]]]
}
report_clock_skew

stage_save 4_1_cts
