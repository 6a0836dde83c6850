# Clock latency, skew and clock-pin slew of core_clk and fab_clk, with the SRAM offset and the bands

set stage_start [file rootname [file tail $::env(DB)]]
set ::env(BUILD_DIR) [file dirname $::env(DB)]
if {![info exists ::env(SDC)]} {
  set ::env(SDC) constraints/func.sdc
}
set ::clock_tree_built 1
# Skew is judged at the slow and fast corners, and the typical corner is loaded for the slew.
set timing_corners {slow fast typ}
set skew_corners {slow fast}
source flow/cavern_dwa/setup.tcl
source flow/lib/clock_trunk.tcl

set skew_limit 0.6
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit $::env(SKEW_LIMIT)
}
set offset_limit 0.2
if {[info exists ::env(SRAM_OFFSET_LIMIT)]} {
  set offset_limit $::env(SRAM_OFFSET_LIMIT)
}

set failures 0
proc check {ok name text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-20s %s" $name $text]
  } else {
    puts [format "FAIL  %-20s %s" $name $text]
    incr failures
  }
}

set block [ord::get_db_block]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
if {!$clock_nets} {
  check 0 clock_tree "the database has no clock tree"
  exit 1
}

# Planted fault for a failing run: a delay cell in front of one SRAM clock pin, in memory only
if {[info exists ::env(FAULT)]} {
  if {$::env(FAULT) ne "sram_delay"} {
    check 0 fault "unknown fault $::env(FAULT)"
    exit 1
  }
  set pin [lindex [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"] 0]
  set box [[[$block findInst [get_full_name [get_property $pin instance]]] findITerm A_CLK] getBBox]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name skew_fault -net_name skew_fault
  puts "NOTE  fault                a delay cell in front of [get_full_name $pin]"
}

# Propagated clocks and parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_SLOW)] || [info exists ::env(SPEF_FAST)]} {
  foreach corner $timing_corners {
    set variable SPEF_[string toupper $corner]
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      check 0 parasitics "$variable is not given or does not exist"
      exit 1
    }
    read_spef -corner $corner $::env($variable)
  }
  set parasitics "read from $::env(SPEF_SLOW) (slow), $::env(SPEF_FAST) (fast) and $::env(SPEF_TYP) (typical)"
} elseif {$routed} {
  # Estimates from the global routes put the tree far from its routed latency, so routed wires are
  # extracted. The rules hold one model, which serves both corners.
  set report_dir [file join $::env(BUILD_DIR) reports]
  if {[info exists ::env(REPORT_DIR)]} {
    set report_dir $::env(REPORT_DIR)
  }
  file mkdir $report_dir
  set spef [file join $report_dir clock_skew.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted from the routed wires into $spef"
} elseif {[$block getGCellGrid] ne "NULL" && ![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "NOTE  parasitics           $parasitics"
puts "NOTE  constraints          $::env(SDC), clocks propagated"

# Sinks by kind
# A sink's latency is the midpoint of its early and late arrival, so the 5% derates of the
# constraints do not count as skew.
proc sinks {clock} {
  global clock_gate_cell
  set found {flops {} gates {} srams {}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
    dict lappend found flops $pin
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $clock_gate_cell"] -filter "lib_pin_name == CLK"] {
    if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
      dict lappend found gates $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ *_CLK"] {
    if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
    if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
      dict lappend found srams $pin
    }
  }
  return $found
}

proc latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $minimum $maximum $mean [expr {$maximum - $minimum}]]
}

puts ""
puts [format "%-8s %-6s %-7s %6s %8s %8s %8s %8s" clock corner sinks count min max mean skew]
foreach clock {core_clk fab_clk} {
  set found [sinks $clock]
  set found_sinks($clock) $found
  foreach corner $skew_corners {
    set all {}
    foreach kind {flops gates srams} {
      set values($kind) [lmap pin [dict get $found $kind] {latency $pin $clock $corner}]
      lappend all {*}$values($kind)
    }
    set values(all) $all
    set values(leaves) [concat $values(flops) $values(srams)]
    foreach kind {all leaves flops gates srams} {
      if {![llength $values($kind)]} continue
      lassign [summary $values($kind)] minimum maximum mean skew
      set stats($clock,$corner,$kind) [list $minimum $maximum $mean $skew]
      puts [format "%-8s %-6s %-7s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $values($kind)] \
        $minimum $maximum $mean $skew]
    }
  }
}
puts ""

# Latency per band
# A register belongs to the band whose centre line is nearest, as for the band taps of the tree.
set centres [band_centres]
puts [format "%-8s %-6s %-7s %6s %8s %8s %8s %8s" clock corner band count min max mean spread]
foreach corner $skew_corners {
  foreach band [dict keys $centres] {
    set band_values($band) {}
  }
  foreach pin [dict get $found_sinks(core_clk) flops] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    lappend band_values([inst_band $centres $inst]) [latency $pin core_clk $corner]
  }
  foreach band [dict keys $centres] {
    if {![llength $band_values($band)]} continue
    lassign [summary $band_values($band)] minimum maximum mean spread
    puts [format "%-8s %-6s %-7s %6d %8.3f %8.3f %8.3f %8.3f" core_clk $corner $band [llength $band_values($band)] \
      $minimum $maximum $mean $spread]
  }
}
puts ""

# Earliest and latest macro
foreach corner $skew_corners {
  set macros {}
  foreach pin [dict get $found_sinks(core_clk) srams] {
    lappend macros [list [get_full_name [get_property $pin instance]] [latency $pin core_clk $corner]]
  }
  set macros [lsort -real -index 1 $macros]
  lassign $stats(core_clk,$corner,flops) - - flop_mean
  foreach {label entry} [list earliest [lindex $macros 0] latest [lindex $macros end]] {
    lassign $entry name value
    puts [format "NOTE  sram_%-8s/%-5s %.3f ns (%+.3f ns against the mean flop) at %s" $label $corner $value \
      [expr {$value - $flop_mean}] $name]
  }
}

# Clock-pin slew
proc pin_slew {pin corner} {
  with_output_to_variable text {report_slews -scene $corner $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

set slew_pins [concat [dict get $found_sinks(core_clk) flops] [dict get $found_sinks(core_clk) srams] \
  [dict get $found_sinks(core_clk) gates] [dict get $found_sinks(fab_clk) flops]]
foreach corner $timing_corners {
  set worst 0.0
  set worst_pin ""
  foreach pin $slew_pins {
    set slew [pin_slew $pin $corner]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "NOTE  slew/%-15s %.0f ps worst clock-pin slew, at %s" $corner [expr {$worst * 1000}] $worst_pin]
}
puts ""

# Limits on core_clk; fab_clk is reported for information
# The sinks are the registers' and the SRAMs' clock pins. A clock gate's clock pin is a node inside
# the tree, which its own branch follows, so the gates are shown but not judged.
foreach corner $skew_corners {
  lassign $stats(core_clk,$corner,leaves) - - - skew
  check [expr {$skew <= $skew_limit}] skew/$corner [format "%.3f ns over every core_clk register and SRAM clock pin (limit %.3f)" $skew $skew_limit]
  lassign $stats(core_clk,$corner,flops) - - flop_mean flop_skew
  lassign $stats(core_clk,$corner,srams) - - sram_mean
  set offset [expr {$sram_mean - $flop_mean}]
  check [expr {abs($offset) <= $offset_limit}] sram_offset/$corner \
    [format "%+.3f ns, mean SRAM clock pin against mean flop (limit %.3f either way)" $offset $offset_limit]
  puts [format "NOTE  flop_skew/%-10s %.3f ns among the flops alone (plan 0.4)" $corner $flop_skew]
  lassign $stats(core_clk,$corner,all) - - - all_skew
  puts [format "NOTE  gate_skew/%-10s %.3f ns with the clock gates' clock pins as well" $corner $all_skew]
}

# Cells of the clock trees and of hold repair
proc tree_cells {port} {
  global block
  set buffers 0
  set gates 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || [get_property $cell is_macro]} continue
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
      } elseif {[get_property $cell is_clock_gate]} {
        incr gates
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $buffers $gates]
}

foreach clock {core_clk fab_clk} {
  lassign [tree_cells $clock] buffers gates
  puts [format "NOTE  tree/%-15s %d buffers and inverters, %d clock gates" $clock $buffers $gates]
}

# Hold repair names its cells hold<N>.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr hold_cells [[$inst getMaster] getName]
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
set kinds [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_cells] {list $master $count}]
puts [format "NOTE  hold_cells           %d cells added by hold repair (%s)" $total [join $kinds ", "]]

if {$failures} {
  puts "CLOCK SKEW FAIL ($failures failed)"
  exit 1
}
puts "CLOCK SKEW PASS"
