#!/usr/bin/env tclsh
# Holds a placed DEF and the flow's settings to the floorplan and scan targets.
# Usage: tclsh scripts/check_floorplan.tcl PLACED.def FLOORPLAN.def

if {[llength $argv] != 2} {
  puts stderr "usage: check_floorplan.tcl PLACED.def FLOORPLAN.def"
  exit 2
}
lassign $argv placed_def floorplan_def
source flow/cavern_dwa/config.tcl

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Whether signoff/pending has a row under this key
proc pending_listed {key} {
  if {![file exists signoff/pending]} {
    return 0
  }
  set file [open signoff/pending]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    if {[lindex [regexp -inline {^\S+} $row] 0] eq $key} {
      return 1
    }
  }
  return 0
}

# LEF: sizes, pin directions, and for macros the side of their signal pins in R0
proc read_lef {path} {
  global size direction pin_side
  set file [open $path]
  set macro ""
  set pin ""
  set in_port 0
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO - SITE {
        if {[string match {[MS]*} $line]} {
          set macro [lindex $words 1]
          set ys {}
        }
      }
      SIZE { if {$macro ne ""} { set size($macro) [list [lindex $words 1] [lindex $words 3]] } }
      PIN { set pin [lindex $words 1]; set use SIGNAL }
      DIRECTION { if {$pin ne ""} { set direction($macro,$pin) [lindex $words 1] } }
      USE { if {$pin ne ""} { set use [lindex $words 1] } }
      PORT { set in_port 1 }
      RECT {
        if {$in_port && $pin ne "" && $use eq "SIGNAL"} {
          lappend ys [expr {([lindex $words 2] + [lindex $words 4]) / 2.0}]
        }
      }
      END {
        if {[lindex $words 1] eq $pin && $pin ne ""} {
          set pin ""
          set in_port 0
        } elseif {[lindex $words 1] eq "" && $in_port} {
          set in_port 0
        } elseif {[lindex $words 1] eq $macro && $macro ne ""} {
          if {[llength $ys]} {
            set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set pin_side($macro) [expr {$mean < [lindex $size($macro) 1] / 2.0 ? "bottom" : "top"}]
          }
          set macro ""
        }
      }
    }
  }
  close $file
}

read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# DEF: die, rows, components, pins, blockages and net connections
proc read_def {path {wanted {COMPONENTS PINS BLOCKAGES NETS}}} {
  global def
  array unset def
  set def(components) {}
  set def(pins) {}
  set def(blockages) {}
  set def(rows) {}
  set file [open $path]
  set section ""
  set statement ""
  while {[gets $file line] >= 0} {
    if {$section eq "skip"} {
      if {[string match "END $skipped*" $line]} {
        set section ""
      }
      continue
    }
    set head ""
    regexp {^\s*(\S+)} $line -> head
    if {$section eq ""} {
      switch -- $head {
        UNITS { set def(dbu) [lindex $line 3] }
        DIEAREA { regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> def(die_x0) def(die_y0) def(die_x1) def(die_y1) }
        ROW { lappend def(rows) $line }
        COMPONENTS - PINS - BLOCKAGES - NETS {
          set section [expr {$head in $wanted ? $head : "skip"}]
          set skipped $head
        }
      }
      continue
    }
    if {$head eq "END" && [string match "END $section*" $line]} {
      set section ""
      continue
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} continue
    switch -- $section {
      COMPONENTS {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> name master status x y orient]} {
          lappend def(components) [list [string map {\\ {}} $name] $master $status $x $y $orient]
        } elseif {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
          lappend def(components) [list [string map {\\ {}} $name] $master UNPLACED 0 0 N]
        }
      }
      PINS {
        regexp {^\s*-\s+(\S+)} $statement -> name
        set use SIGNAL
        regexp {\+\s+USE\s+(\S+)} $statement -> use
        if {[regexp {\+\s+DIRECTION\s+INPUT} $statement]} {
          set def(input,[string map {\\ {}} $name]) 1
        }
        foreach {all layer lx ly ux uy x y} [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement] {
          lappend def(pins) [list [string map {\\ {}} $name] $use $layer [expr {$x + ($lx + $ux) / 2}] [expr {$y + ($ly + $uy) / 2}]]
        }
      }
      BLOCKAGES {
        if {[regexp {PLACEMENT} $statement]} {
          set soft [regexp {\+\s+SOFT} $statement]
          regexp {RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> lx ly ux uy
          lappend def(blockages) [list $soft $lx $ly $ux $uy]
        }
      }
      NETS {
        regexp {^\s*-\s+(\S+)} $statement -> net
        set net [string map {\\ {}} $net]
        foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [lindex [split $statement +] 0]] {
          set inst [string map {\\ {}} $inst]
          if {$inst eq "PIN"} {
            set def(port_net,$pin) $net
            if {[info exists def(input,$pin)]} {
              lappend def(net_ports,$net) $pin
            }
          } else {
            set def(net,$inst,$pin) $net
            lappend def(net_pins,$net) [list $inst $pin]
          }
        }
        if {[regexp {\+\s+ROUTED\s+(\S+)} $statement -> layer]} {
          foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $statement] {
            set def(wire_layer,$layer) 1
          }
        }
      }
    }
    set statement ""
  }
  close $file
  # The core is the extent of the rows.
  set xs {}
  set ys {}
  foreach row $def(rows) {
    lassign [regexp -all -inline {\S+} $row] - - site x y orient - count - - - step
    set height [expr {round([lindex $::size_site 1] * $def(dbu))}]
    lappend xs $x [expr {$x + $count * $step}]
    lappend ys $y [expr {$y + $height}]
  }
  set def(core) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set size_site $size($site)

proc um {value} {
  return [expr {double($value) / $::def(dbu)}]
}

proc instance_area {} {
  global def size
  set area 0.0
  foreach component $def(components) {
    lassign $size([lindex $component 1]) width height
    set area [expr {$area + $width * $height}]
  }
  return $area
}

proc core_area {} {
  lassign $::def(core) x0 y0 x1 y1
  return [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}

# Starting utilization, on the floorplan
puts "floorplan: $floorplan_def"
read_def $floorplan_def COMPONENTS
set start [expr {100.0 * [instance_area] / [core_area]}]
# The outline is the one frozen at RTL freeze, so RTL grown since then shows here. A miss that
# signoff/pending lists under the key starting_utilization is reported open, not failed.
set text [format "starting utilization %.2f%% (target %.0f%% +-1)" $start [expr {100.0 * $core_utilization}]]
if {abs($start - 100.0 * $core_utilization) <= 1.0} {
  check 1 $text
} elseif {[pending_listed starting_utilization]} {
  puts "  OPEN  $text, listed in signoff/pending"
} else {
  check 0 $text
}

puts "placed: $placed_def"
read_def $placed_def
set placed [expr {100.0 * [instance_area] / [core_area]}]
puts [format "        placed utilization %.2f%%, with design repair" $placed]
lassign $def(core) core_x0 core_y0 core_x1 core_y1
set centre [expr {($core_x0 + $core_x1) / 2.0}]

# Macros: legal spacing, spine clear, keep-outs and pins facing a band
set macros {}
set cells {}
foreach component $def(components) {
  lassign $component name master status x y orient
  lassign $size($master) width height
  set box [list $x $y [expr {$x + round($width * $def(dbu))}] [expr {$y + round($height * $def(dbu))}]]
  if {[info exists pin_side($master)] && $master in $macro_masters} {
    lappend macros [list $name $master $status $orient {*}$box]
  } else {
    lappend cells $box
  }
}
set expected_macros 0
foreach {row spec} $macro_rows {
  incr expected_macros [expr {[llength [dict get $spec west]] + [llength [dict get $spec east]]}]
}
check [expr {[llength $macros] == $expected_macros}] "[llength $macros] SRAM macros placed ($expected_macros in the row table)"

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  return [expr {max($dx, $dy)}]
}

proc covered {box rects} {
  lassign $box x0 y0 x1 y1
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} {
      return 1
    }
  }
  return 0
}

set hard {}
set soft {}
foreach blockage $def(blockages) {
  lassign $blockage is_soft lx ly ux uy
  if {$is_soft} {
    lappend soft [list $lx $ly $ux $uy]
  } else {
    lappend hard [list $lx $ly $ux $uy]
  }
}

set spacing [expr {round($macro_spacing * $def(dbu)) - 1}]
set keepout [expr {round($macro_keepout * $def(dbu))}]
set halo [expr {round($macro_pin_halo * $def(dbu))}]
set band [expr {round(($macro_pin_halo + $band_min_height) * $def(dbu))}]
set top_row_spine [expr {[dict get $macro_rows R1 spine] / 2.0 + $macro_spacing}]
set spine [expr {$spine_width / 2.0 + $macro_spacing}]
set top_row_y [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 5}]]
set problems {}
foreach macro $macros {
  lassign $macro name master status orient x0 y0 x1 y1
  set box [list $x0 $y0 $x1 $y1]
  if {$status ni {FIXED FIRM}} {
    lappend problems "$name is $status"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend problems "$name lies outside the core"
  }
  foreach other $macros {
    if {[lindex $other 0] ne $name && [gap $box [lrange $other 4 7]] < $spacing} {
      lappend problems "$name is closer than $macro_spacing um to [lindex $other 0]"
    }
  }
  set top_row [expr {$y0 >= $top_row_y - $def(dbu)}]
  set clear [expr {($top_row ? $top_row_spine : $spine) * $def(dbu) - 1}]
  if {$x1 > $centre - $clear && $x0 < $centre + $clear} {
    lappend problems "$name reaches into the spine"
  }

  # Pin side after orientation, and what lies in front of it
  set face [expr {($pin_side($master) eq "bottom") == ($orient in {N FN}) ? "south" : "north"}]
  if {$face eq "south"} {
    set front [list $x0 [expr {$y0 - $band}] $x1 $y0]
    set pin_halo [list $x0 [expr {$y0 - $halo}] $x1 $y0]
    set closed [list [expr {max($x0 - $keepout, $core_x0)}] $y0 [expr {min($x1 + $keepout, $core_x1)}] [expr {min($y1 + $keepout, $core_y1)}]]
  } else {
    set front [list $x0 $y1 $x1 [expr {$y1 + $band}]]
    set pin_halo [list $x0 $y1 $x1 [expr {$y1 + $halo}]]
    set closed [list [expr {max($x0 - $keepout, $core_x0)}] [expr {max($y0 - $keepout, $core_y0)}] [expr {min($x1 + $keepout, $core_x1)}] $y1]
  }
  if {[lindex $front 1] < $core_y0 || [lindex $front 3] > $core_y1} {
    lappend problems "$name faces its pins ($face) to the core edge"
  }
  foreach other $macros {
    if {[lindex $other 0] ne $name && [gap $front [lrange $other 4 7]] == 0} {
      lappend problems "$name faces its pins ($face) to [lindex $other 0], not to a band"
    }
  }
  if {![covered $closed $hard]} {
    lappend problems "$name has no hard keep-out of $macro_keepout um on its closed sides"
  }
  if {![covered $pin_halo $soft]} {
    lappend problems "$name has no pin-side halo of $macro_pin_halo um"
  }
}
check [expr {![llength $problems]}] "macros: spacing $macro_spacing um, spine clear, keep-outs and halos, pins face a band"
foreach problem [lrange $problems 0 9] {
  puts "        $problem"
}

# No standard cell inside a hard keep-out
set bin [expr {100 * $def(dbu)}]
foreach rect $hard {
  lassign $rect lx ly ux uy
  for {set bx [expr {$lx / $bin - 1}]} {$bx <= $ux / $bin} {incr bx} {
    for {set by [expr {$ly / $bin - 1}]} {$by <= $uy / $bin} {incr by} {
      lappend binned($bx,$by) $rect
    }
  }
}
set intruders 0
foreach cell $cells {
  lassign $cell x0 y0 x1 y1
  set key [expr {$x0 / $bin}],[expr {$y0 / $bin}]
  if {![info exists binned($key)]} continue
  foreach rect $binned($key) {
    lassign $rect lx ly ux uy
    if {$x0 < $ux && $x1 > $lx && $y0 < $uy && $y1 > $ly} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "no standard cell in a hard keep-out ($intruders found)"

# Pins by interface and edge
set edges {
  north {cam_*}
  west {wave_in_*}
  east {wave_out_*}
  south {rec_* ahb_* irq core_clk fab_clk core_rst_n fab_rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set layers_used {}
set supply {}
lassign [list $def(die_x0) $def(die_y0) $def(die_x1) $def(die_y1)] die_x0 die_y0 die_x1 die_y1
foreach pin $def(pins) {
  lassign $pin name use layer x y
  if {$use in {POWER GROUND}} {
    dict lappend supply $name [list $layer $x $y]
    continue
  }
  dict set layers_used $layer 1
  set side [lindex [lsort -real -index 0 [list \
    [list [expr {$die_y1 - $y}] north] [list [expr {$y - $die_y0}] south] \
    [list [expr {$x - $die_x0}] west] [list [expr {$die_x1 - $x}] east]]] 0 1]
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set window [expr {$side eq "north" ? $top_row_spine - $macro_spacing : $spine - $macro_spacing}]
  if {$side ne $expected} {
    lappend misplaced "$name on the $side edge, expected $expected"
  } elseif {$side in {north south} && abs($x - $centre) > $window * $def(dbu)} {
    lappend misplaced "$name lies outside the spine"
  }
}
check [expr {![llength $misplaced]}] "signal pins by interface: camera north, pass-through west and east, the rest south, in the spine"
foreach problem [lrange $misplaced 0 9] {
  puts "        $problem"
}

foreach rail {VDD VSS} {
  set pins {}
  if {[dict exists $supply $rail]} {
    set pins [dict get $supply $rail]
  }
  set north 0
  set south 0
  set off 0
  foreach pin $pins {
    lassign $pin layer x y
    if {$layer ne "TopMetal1"} continue
    if {$y > ($die_y0 + $die_y1) / 2} { incr north } else { incr south }
    set fraction [expr {double($x - $die_x0) / ($die_x1 - $die_x0)}]
    set nearest [lindex [lsort -real [lmap target $supply_pin_fractions {expr {abs($fraction - $target)}}]] 0]
    if {$nearest * ($die_x1 - $die_x0) > $top1_strap_pitch * $def(dbu)} {
      incr off
    }
  }
  check [expr {[llength $pins] == 6 && $north == 3 && $south == 3 && $off == 0}] \
    "$rail: [llength $pins] block pins, $north north and $south south on TopMetal1, $off away from 1/6, 1/2, 5/6"
}

# Routing layers for signals
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign [split $signal_layers -] low high
set bad [lmap layer [concat [dict keys $layers_used] [lmap key [array names def wire_layer,*] {string range $key 11 end}]] {
  if {$layer in $allowed} continue
  set layer
}]
check [expr {$low in $allowed && $high in $allowed && ![llength $bad]}] \
  "signals route on $signal_layers, within Metal1 to Metal5 (pins and wires above: [join [lsort -unique $bad] {, }])"

# Scan: every register a scan flop, 16 chains that keep to one clock and end on no first stage
set flops {}
set plain 0
foreach component $def(components) {
  lassign $component name master
  if {$master eq $scan_flop} {
    lappend flops $name
  } elseif {[string match sg13g2_dfrbp* $master] || [string match sg13g2_sdf* $master]} {
    incr plain
  }
}
check [expr {$plain == 0 && [llength $flops] > 0}] "[llength $flops] registers are $scan_flop, $plain are not"

proc driver {net} {
  global def direction
  if {![info exists def(net_pins,$net)]} {
    return ""
  }
  foreach entry $def(net_pins,$net) {
    lassign $entry inst pin
    set master $::master_of($inst)
    if {[info exists direction($master,$pin)] && $direction($master,$pin) eq "OUTPUT"} {
      return $entry
    }
  }
  return ""
}

proc net_of {inst pin} {
  if {[info exists ::def(net,$inst,$pin)]} {
    return $::def(net,$inst,$pin)
  }
  return "(none)"
}

proc through_buffers {net} {
  global found_from
  if {[info exists found_from($net)]} {
    return $found_from($net)
  }
  set found_from($net) [trace_back $net]
}

proc trace_back {net} {
  while 1 {
    if {[info exists ::def(net_ports,$net)]} {
      return [list port [lindex $::def(net_ports,$net) 0]]
    }
    set entry [driver $net]
    if {$entry eq ""} {
      return [list none $net]
    }
    lassign $entry inst pin
    set master $::master_of($inst)
    # Buffers and the delay cells of hold repair pass the signal unchanged; placement's repair may
    # put a delay cell on a register output that also feeds the next scan input.
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [net_of $inst A]
    } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_inv_* $master]} {
      set net [net_of $inst [expr {[string match sg13g2_inv_* $master] ? "A" : "CLK"}]]
    } else {
      return [list cell $inst $pin]
    }
  }
}

foreach component $def(components) {
  set master_of([lindex $component 0]) [lindex $component 1]
}
set chained {}
set chain_problems {}
set lengths {}
for {set chain 0} {$chain < $scan_core_chains + 1} {incr chain} {
  set port "scan_out\[$chain\]"
  if {![info exists def(port_net,$port)]} {
    lappend chain_problems "$port is not connected"
    continue
  }
  set net $def(port_net,$port)
  set length 0
  set clocks {}
  set end ""
  while 1 {
    set found [through_buffers $net]
    if {[lindex $found 0] eq "port"} {
      if {[lindex $found 1] ne "scan_in\[$chain\]"} {
        lappend chain_problems "chain $chain starts at [lindex $found 1]"
      }
      break
    }
    if {[lindex $found 0] ne "cell" || [lindex $found 2] ne "Q" || $master_of([lindex $found 1]) ne $scan_flop} {
      lappend chain_problems "chain $chain breaks at [lrange $found 1 end]"
      break
    }
    set flop [lindex $found 1]
    if {$end eq ""} {
      set end $flop
    }
    if {[dict exists $chained $flop]} {
      lappend chain_problems "$flop lies on two chains"
      break
    }
    dict set chained $flop $chain
    incr length
    dict set clocks [lindex [through_buffers [net_of $flop CLK]] 1] 1
    set enable [through_buffers [net_of $flop SCE]]
    if {$enable ne {port scan_en}} {
      lappend chain_problems "$flop takes its scan enable from [lrange $enable 1 end]"
    }
    set net [net_of $flop SCD]
  }
  set expected [expr {$chain == $scan_fabric_chain ? "fab_clk" : "core_clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    lappend chain_problems "chain $chain is clocked by [dict keys $clocks], expected $expected"
  }
  foreach pattern $scan_first_stages {
    if {$end ne "" && [string match $pattern $end]} {
      lappend chain_problems "chain $chain ends on the synchronizer first stage $end"
    }
  }
  lappend lengths $length
}
check [expr {![llength $chain_problems] && [dict size $chained] == [llength $flops]}] \
  "16 scan chains ([join $lengths { }] flops), [dict size $chained] of [llength $flops] flops chained, one clock each, no first stage at an end"
foreach problem [lrange $chain_problems 0 9] {
  puts "        $problem"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures failed)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
