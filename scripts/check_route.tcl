# Gate on the routed block: constraints, slack, macros, supply, wiring and the router's DRC

source flow/cavern_dwa/config.tcl

set failures 0
set open_items 0
proc result {status name text} {
  global failures open_items
  puts [format "%-4s  %-22s %s" $status $name $text]
  switch -- $status {
    FAIL { incr failures }
    OPEN { incr open_items }
  }
}

proc check {ok name text} {
  result [expr {$ok ? "PASS" : "FAIL"}] $name $text
}

proc examples {names} {
  set shown [string map {\\ {}} [join [lrange $names 0 4] ", "]]
  if {[llength $names] > 5} {
    append shown ", ..."
  }
  return $shown
}

# Rows of signoff/pending that cover a slack item, as NAME:CHECK or NAME:CHECK:ITEM with * allowed
proc pending_row {check item} {
  global design_top
  set path signoff/pending
  if {[info exists ::env(PENDING)]} {
    set path $::env(PENDING)
  }
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    set key [lindex [regexp -inline {^\S+} $row] 0]
    if {$key eq "" || [string match #* $key]} continue
    set parts [split $key :]
    if {[llength $parts] < 2 || ![string match [lindex $parts 0] $design_top] || [lindex $parts 1] ne $check} continue
    # Sign-off names a corner by its library (slow_1p08V_125C), this check by its role (slow).
    set listed [join [lrange $parts 2 end] :]
    if {[llength $parts] == 2 || [string match $listed $item] || [string match ${item}_* $listed]} {
      return $key
    }
  }
  return ""
}

# A row of signoff/pending under a plain key
proc pending_key_listed {key} {
  set path signoff/pending
  if {[info exists ::env(PENDING)]} {
    set path $::env(PENDING)
  }
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    if {[lindex [regexp -inline {^\S+} $row] 0] eq $key} {
      return 1
    }
  }
  return 0
}

# Timing of one mode
# Each mode runs in a session of its own, because constraints can't be taken back once read.
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  set stage_start [file rootname [file tail $::env(DB)]]
  set ::env(BUILD_DIR) [file dirname $::env(DB)]
  if {$::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
  }

  # Constraints that name nothing
  # A name that matches nothing is only a warning of the timer, so the messages of the load are kept
  # and searched. The IDs are OpenSTA's for names, filters and exceptions left empty.
  utl::teeStringBegin
  set stopped [catch {source flow/cavern_dwa/setup.tcl} message]
  set log [utl::teeStringEnd]
  if {$stopped} {
    result FAIL sdc/$mode "$::env(SDC) could not be read: $message"
    exit 1
  }
  set missed {}
  foreach line [split $log \n] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} continue
    if {[regexp {STA-0(101|138|349|351|353|354|355|361|363|366|471|472|473)\M} $line]
        || [regexp -nocase {not found|nothing|no clock|empty} $line]} {
      lappend missed [string trim $line]
    }
  }
  check [expr {![llength $missed]}] sdc/$mode "$::env(SDC): [llength $missed] names or lists that match nothing"
  foreach line [lrange $missed 0 4] {
    puts "        $line"
  }

  if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
    result NOTE clocks/$mode "propagated through the tree"
  } else {
    result NOTE clocks/$mode "ideal, since the database has no clock tree"
  }

  # Parasitics
  if {[info exists ::env(SPEF_SLOW)] || [info exists ::env(SPEF_FAST)]} {
    foreach corner $timing_corners {
      set variable SPEF_[string toupper $corner]
      if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        result FAIL parasitics/$mode "$variable is not given or does not exist"
        exit 1
      }
      read_spef -corner $corner $::env($variable)
    }
    result NOTE parasitics/$mode "read from $::env(SPEF_SLOW) (slow) and $::env(SPEF_FAST) (fast)"
  } elseif {[[ord::get_db_block] getGCellGrid] ne "NULL" && ![catch {estimate_parasitics -global_routing}]} {
    result NOTE parasitics/$mode "estimated from the global routes"
  } else {
    estimate_parasitics -placement
    result NOTE parasitics/$mode "estimated from the placement"
  }

  # Port budgets count from the register nearest the mean clock arrival, which the constraints pick
  # when they are read. Read before the parasitics, they picked it on the tree without its wires: on
  # one layout a register whose extracted arrival was 0.12 ns past the mean, which took 0.12 ns from
  # every output's hold. They are read again on this layout's wires, as sign-off reads them.
  if {$::env(CLOCK_TREE)} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  }

  # Worst slack at each corner
  foreach corner $timing_corners {
    foreach {kind side} {setup max hold min} {
      set item $kind/$mode/$corner
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
      if {![llength $ends]} {
        result FAIL slack/$item "no timed path"
        continue
      }
      set worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $end endpoint]]
        }
      }
      set text [format "worst %.3f ns at %s" $worst $endpoint]
      set row [pending_row slack $item]
      if {$worst >= 0} {
        result PASS slack/$item $text
      } elseif {$row ne ""} {
        result OPEN slack/$item "$text, pending as $row"
      } else {
        result FAIL slack/$item "$text, not pending"
      }
    }
  }

  # Unconstrained endpoints
  # Some endpoints are untimed for a reason that case analysis gives. In shift, scan_en = 1 turns the
  # SRAM clocks off, so the macro inputs have no running clock, and the flops take their scan input,
  # so their D pins are don't-care. The first stages of the reset synchronizers are bounded by a
  # set_max_delay from the raw reset pins, which have no input delay, and the timer lists them anyway.
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set report [utl::redirectStringEnd]
  set names [lmap line [split $report \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set name
  }]
  array set excused {constant 0 stopped 0 scan 0 bounded 0 unloaded 0}
  set loose {}
  foreach name $names {
    set port [expr {[string first / $name] < 0}]
    set pin [expr {$port ? [get_ports $name] : [get_pins $name]}]
    if {!$port && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr excused(constant)
      continue
    }
    set bounded 0
    foreach end [find_timing_paths -to $pin -path_delay max] {
      if {[$end is_path_delay]} {
        set bounded 1
      }
    }
    if {$bounded} {
      incr excused(bounded)
      continue
    }
    if {$port} {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      if {[get_property $pin direction] eq "input" && [$net getITermCount] == 0} {
        incr excused(unloaded)
      } else {
        lappend loose $name
      }
      continue
    }
    set inst [get_property $pin instance]
    set clocks [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clocks] && [llength [lmap clock $clocks {
          if {[sta::pin_sim_logic_value $clock] in {0 1}} continue
          set clock
        }]] == 0} {
      incr excused(stopped)
      continue
    }
    set enable [get_pins -quiet -of_objects $inst -filter "lib_pin_name == SCE"]
    if {[get_property $pin lib_pin_name] eq "D" && [llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} {
      incr excused(scan)
      continue
    }
    lappend loose $name
  }
  check [expr {![llength $loose]}] constrained/$mode [format \
    "%d unconstrained endpoints (%d listed: %d constant, %d on stopped clocks, %d D pins in scan shift, %d bounded by set_max_delay, %d inputs that drive nothing)" \
    [llength $loose] [llength $names] $excused(constant) $excused(stopped) $excused(scan) $excused(bounded) $excused(unloaded)]
  if {[llength $loose]} {
    puts "        [examples $loose]"
  }

  exit [expr {$failures > 0}]
}

set report_dir ""
if {[info exists ::env(DB)]} {
  set report_dir [file join [file dirname $::env(DB)] reports]
}
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}

# Self-test
# Each case plants one fault and must turn its check from PASS, as it stands without the fault, to
# FAIL. The two slack cases share a clock uncertainty that leaves no slack, and differ only in whether
# signoff/pending lists the item. The other cases list all slack as pending, so that the fault alone
# decides the exit status. Timing runs in func only, to save time.
set session [list [info nameofexecutable] -exit -no_init -no_splash -threads [ord::thread_count] [info script]]
if {[info exists ::env(SELF_TEST)]} {
  set folder tests/cases/check_route
  file mkdir $report_dir

  proc run_case {settings} {
    global session
    global folder
    # The router's report is a clean one of the cases', so that the drc cases judge the check and
    # not the layout's own violations.
    set defaults [list MODES func=constraints/func.sdc PENDING $folder/pending_any DRC_REPORT $folder/drc_clean.rpt]
    set assignments [lmap {name value} [concat $defaults $settings] {string cat $name = $value}]
    set stopped [catch {exec env -u SELF_TEST {*}$assignments {*}$session 2>@1} output]
    set found {}
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL|OPEN) +(\S+)} $line -> status name]} {
        dict set found $name $status
      }
    }
    return [list $stopped $found]
  }

  set cases [list \
    sdc_name      [list MODES func=$folder/misnamed.sdc]                                sdc/func              FAIL \
    unconstrained [list MODES func=$folder/unconstrained.sdc]                           constrained/func      FAIL \
    macro         {FAULT macro_grid}                                                    macros                FAIL \
    supply        {FAULT supply}                                                        supply                FAIL \
    wire          {FAULT wire}                                                          routing               FAIL \
    drc           [list DRC_REPORT $folder/drc.rpt]                                     drc                   FAIL \
    drc_pending   [list DRC_REPORT $folder/drc.rpt PENDING $folder/pending_drc]         drc                   OPEN \
    missing_file  {DRC_REPORT /nonexistent/drc.rpt}                                     inputs                FAIL \
    slack         [list MODES func=$folder/no_slack.sdc PENDING $folder/pending_none]   slack/setup/func/slow FAIL \
    slack_pending [list MODES func=$folder/no_slack.sdc PENDING $folder/pending_slack]  slack/setup/func/slow OPEN]
  # The baseline's extraction serves every case.
  set spef [file join $report_dir check_route.spef]
  file delete $spef
  lassign [run_case {}] stopped baseline
  puts "NOTE  baseline       exit [expr {$stopped ? "non-zero" : "0"}] without a fault"
  if {[file exists $spef]} {
    set ::env(SPEF_SLOW) $spef
    set ::env(SPEF_FAST) $spef
  }
  set unproven 0
  foreach {case settings name expected} $cases {
    lassign [run_case $settings] stopped found
    set before [expr {[dict exists $baseline $name] ? [dict get $baseline $name] : "none"}]
    set after [expr {[dict exists $found $name] ? [dict get $found $name] : "none"}]
    set ok [expr {$after eq $expected && ($expected eq "OPEN" || $stopped)}]
    if {![string match slack* $case] && $before ne "PASS"} {
      set ok 0
    }
    if {!$ok} {
      incr unproven
    }
    puts [format "%-4s  %-14s %-22s %s without the fault, %s with it, exit %s" \
      [expr {$ok ? "PASS" : "FAIL"}] $case $name $before $after [expr {$stopped ? "non-zero" : "0"}]]
  }
  if {$unproven} {
    puts "ROUTE CHECK SELF-TEST FAIL ($unproven cases not shown)"
    exit 1
  }
  puts "ROUTE CHECK SELF-TEST PASS"
  exit 0
}

# Inputs
set modes {func constraints/func.sdc shift constraints/shift.sdc}
if {[info exists ::env(MODES)]} {
  set modes [string map {= " "} $::env(MODES)]
}
set inputs {}
foreach variable {DB DRC_REPORT} {
  if {[info exists ::env($variable)]} {
    lappend inputs $::env($variable)
  } else {
    lappend inputs "(no $variable)"
  }
}
foreach {mode sdc} $modes {
  lappend inputs $sdc
}
set missing [lmap path $inputs {
  if {[file exists $path]} continue
  set path
}]
set text "[llength $inputs] files"
if {[llength $missing]} {
  append text ", missing: [examples $missing]"
}
if {![llength $modes]} {
  append text ", no mode to time"
}
check [expr {![llength $missing] && [llength $modes]}] inputs $text
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "ROUTE CHECK FAIL (no database)"
  exit 1
}

read_db $::env(DB)
set block [ord::get_db_block]
source flow/lib/stage.tcl

# Faults for the self-test, made in memory only
set fault ""
if {[info exists ::env(FAULT)]} {
  set fault $::env(FAULT)
}
switch -- $fault {
  "" {}
  wire {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] >= 2 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        result NOTE fault "wire of [examples [$net getName]] removed"
        break
      }
    }
  }
  macro_grid {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1}] $y
        $inst setPlacementStatus $status
        result NOTE fault "[examples [$inst getName]] moved 1 database unit east"
        break
      }
    }
  }
  supply {
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm VDDARRAY!]
      if {$iterm ne "NULL"} {
        $iterm disconnect
        result NOTE fault "VDDARRAY! of [examples [$inst getName]] disconnected"
        break
      }
    }
  }
  default {
    result FAIL fault "unknown fault $fault"
  }
}

# Clock tree
# The tree builder marks the nets of the tree as clock nets. Without them the clocks stay ideal.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
check [expr {$clock_nets > 0}] clock_tree "$clock_nets nets in the clock trees"

# Macros: placed and fixed, inside the core, apart, on the grid, in a row's orientation
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set expected_macros 0
foreach {row spec} $macro_rows {
  incr expected_macros [expr {[llength [dict get $spec west]] + [llength [dict get $spec east]]}]
}
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$corner % $grid} {
      lappend problems "$name is off the [um $grid] um grid"
      break
    }
  }
  # The row plan uses R0 for pins facing south and MX for pins facing north.
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name ax0 ay0 ax1 ay1
    lassign $second other bx0 by0 bx1 by1
    if {[string compare $name $other] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend problems "$name overlaps $other"
    }
  }
}
check [expr {![llength $problems] && [llength $macros] == $expected_macros}] macros \
  "[llength $macros] macros ($expected_macros planned), [llength $problems] problems"
foreach problem [lrange $problems 0 4] {
  puts "        [string map {\\ {}} $problem]"
}

# Supply pins
set supply_net(POWER) VDD
set supply_net(GROUND) VSS
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply_net($type)} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set unwired [lmap name {VDD VSS} {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getSWires]]} continue
  set name
}]
set text "$supply_pins supply pins, [llength $unconnected] not on VDD or VSS"
if {[llength $unwired]} {
  append text ", no grid on [join $unwired { and }]"
}
check [expr {![llength $unconnected] && ![llength $unwired]}] supply $text
if {[llength $unconnected]} {
  puts "        [examples $unconnected]"
}

# Signal wiring
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check [expr {![llength $unrouted]}] routing "$signal_nets nets of two or more pins, [llength $unrouted] without wires"
if {[llength $unrouted]} {
  puts "        [examples $unrouted]"
}

# Router DRC
if {[info exists ::env(DRC_REPORT)] && [file exists $::env(DRC_REPORT)]} {
  set file [open $::env(DRC_REPORT)]
  set lines [split [read $file] \n]
  close $file
  set violations 0
  set unread 0
  foreach line $lines {
    if {[regexp {^violation type:} $line]} {
      incr violations
    } elseif {![regexp {^\s*$|^\s+(srcs:|bbox =)} $line]} {
      incr unread
    }
  }
  set text "$violations violations in $::env(DRC_REPORT)"
  if {$unread} {
    append text ", $unread lines not understood"
  }
  # Violations left by a layout that is not finished stand in signoff/pending under routing_drc.
  if {$violations > 0 && $unread == 0 && [pending_key_listed routing_drc]} {
    result OPEN drc "$text, pending as routing_drc"
  } else {
    check [expr {$violations == 0 && $unread == 0}] drc $text
  }
} else {
  result FAIL drc "no report of the router"
}

file mkdir $report_dir

# Parasitics of the routed wires
# Estimates from the global routes put the clock tree far from its routed latency, so a routed block
# is extracted once here and every mode reads the result. The rules hold one model, which serves both
# corners.
if {![info exists ::env(SPEF_SLOW)] && ![info exists ::env(SPEF_FAST)] && $signal_nets > [llength $unrouted]} {
  set spef [file join $report_dir check_route.spef]
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $rc_rules} message]} {
    result FAIL parasitics "extraction stopped: $message"
  } else {
    write_spef $spef
    set ::env(SPEF_SLOW) $spef
    set ::env(SPEF_FAST) $spef
    result NOTE parasitics "extracted from the routed wires into $spef"
  }
}

# Timing, one session a mode
set ::env(CLOCK_TREE) [expr {$clock_nets > 0}]
foreach {mode sdc} $modes {
  set ::env(CHECK_MODE) $mode
  set ::env(SDC) $sdc
  set log [file join $report_dir check_route_$mode.log]
  set crashed [catch {exec {*}$session >& $log} message]
  set lines 0
  set failed 0
  if {[file exists $log]} {
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[regexp {^(PASS|FAIL|OPEN|NOTE) } $line -> status]} {
        puts $line
        incr lines
        switch -- $status {
          FAIL { incr failures; incr failed }
          OPEN { incr open_items }
        }
      } elseif {[string match "        *" $line]} {
        puts $line
      }
    }
    close $file
  }
  if {$crashed && !$failed} {
    result FAIL timing/$mode "the session stopped: [lindex [split $message \n] 0] (log $log)"
  } elseif {!$lines} {
    result FAIL timing/$mode "no results (log $log)"
  }
}

if {$failures} {
  puts "ROUTE CHECK FAIL ($failures failed, $open_items pending)"
  exit 1
}
puts "ROUTE CHECK PASS ($open_items pending)"
