# Hand-off views read back and held against the routed database
source flow/cavern_dwa/config.tcl

set views $::env(HANDOFF_DIR)
set failures 0

proc check {ok name text} {
  global failures
  puts [format "%-4s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc first_lines {name count} {
  set file [open $name]
  set lines {}
  while {[llength $lines] < $count && [gets $file line] >= 0} {
    lappend lines $line
  }
  close $file
  return $lines
}

proc examples {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Self-test
# Each case plants one fault in a copy of the views, linked where unchanged, and passes only when
# the check of that view turns from PASS to FAIL.
if {[info exists ::env(SELF_TEST)]} {
  set folder $::env(SELF_TEST)
  set command [list [info nameofexecutable] -exit -no_init -no_splash -threads 2 [info script]]

  proc run_check {dir} {
    global command
    set stopped [catch {exec env -u SELF_TEST HANDOFF_DIR=$dir {*}$command 2>@1} output]
    set found {}
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL) +(\S+)} $line -> status name]} {
        dict set found $name $status
      }
    }
    return [list $stopped $found]
  }

  proc fault_copy {name changes} {
    global folder views
    set dir [file join $folder $name]
    file delete -force $dir
    file mkdir $dir
    foreach view [glob -tails -directory $views cavern_dwa*] {
      if {![dict exists $changes $view]} {
        file link -symbolic [file join $dir $view] [file normalize [file join $views $view]]
      }
    }
    dict for {view text} $changes {
      set file [open [file join $dir $view] w]
      puts -nonewline $file $text
      close $file
    }
    return $dir
  }

  set lef [read_text $views/cavern_dwa.lef]
  set slow_lib [read_text $views/cavern_dwa_slow.lib]
  set plain_netlist [read_text $views/cavern_dwa.v]

  # A pin missing from the abstract
  regsub {\n  PIN rec_last\n.*?\n  END rec_last\n} $lef "\n" lef_missing_pin
  # The fast model written with the slow corner's delays, as a run with both corners loaded does
  set fast_from_slow [string map {cavern_dwa_slow cavern_dwa_fast "nom_voltage : 1.08" "nom_voltage : 1.32"} $slow_lib]
  # An output left without its clock-to-output arcs
  set from [string first {pin("rec_valid")} $slow_lib]
  set to [string first {pin("} $slow_lib [expr {$from + 1}]]
  set lib_no_arc [string cat [string range $slow_lib 0 [expr {$from - 1}]] \
    [string map {rising_edge combinational} [string range $slow_lib $from [expr {$to - 1}]]] \
    [string range $slow_lib $to end]]

  set cases [list \
    lef_pin    [dict create cavern_dwa.lef $lef_missing_pin]          lef_pins \
    corners    [dict create cavern_dwa_fast.lib $fast_from_slow]      corners \
    output_arc [dict create cavern_dwa_slow.lib $lib_no_arc]          lib_slow \
    supplies   [dict create cavern_dwa.pg.v $plain_netlist]           netlists]

  lassign [run_check $views] stopped baseline
  puts "NOTE  baseline         exit [expr {$stopped ? "non-zero" : "0"}] on the views as built"
  set unproven 0
  foreach {case changes name} $cases {
    lassign [run_check [fault_copy $case $changes]] stopped found
    set before [expr {[dict exists $baseline $name] ? [dict get $baseline $name] : "none"}]
    set after [expr {[dict exists $found $name] ? [dict get $found $name] : "none"}]
    set ok [expr {$before eq "PASS" && $after eq "FAIL" && $stopped}]
    if {!$ok} {
      incr unproven
    }
    puts [format "%-4s  %-12s %-12s %s without the fault, %s with it" \
      [expr {$ok ? "PASS" : "FAIL"}] $case $name $before $after]
  }
  if {$unproven} {
    puts "HANDOFF CHECK SELF-TEST FAIL ($unproven cases not shown)"
    exit 1
  }
  puts "HANDOFF CHECK SELF-TEST PASS"
  exit 0
}

# Views present
set expected {
  cavern_dwa.gds cavern_dwa.lef cavern_dwa.v cavern_dwa.pg.v
  cavern_dwa_slow.lib cavern_dwa_fast.lib cavern_dwa_slow.spef cavern_dwa_fast.spef
  cavern_dwa.func.sdc cavern_dwa.shift.sdc
}
set missing [lmap view $expected {
  if {[file size [file join $views $view]] > 0} continue
  set view
}]
check [expr {![llength $missing]}] views "[expr {[llength $expected] - [llength $missing]}] of [llength $expected] views present and not empty[expr {[llength $missing] ? ", missing: [examples $missing]" : ""}]"
if {[llength $missing]} {
  puts "HANDOFF CHECK FAIL"
  exit 1
}

# Ports of the routed block
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set count 0
    foreach bpin [$bterm getBPins] {
      incr count [llength [$bpin getBoxes]]
    }
    dict set supply_ports [$bterm getName] $count
  } else {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# LEF abstract
read_lef $views/cavern_dwa.lef
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  check 0 lef_pins "no macro $design_top in the abstract"
} else {
  set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
  check $size_ok lef_size [format "%.2f x %.2f um against the die's %.2f x %.2f um" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]

  set lef_ports {}
  set lef_supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set count 0
      foreach mpin [$mterm getMPins] {
        incr count [llength [$mpin getGeometry]]
      }
      dict set lef_supplies [$mterm getName] $count
    } else {
      dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set wrong {}
  dict for {name direction} $ports {
    if {![dict exists $lef_ports $name] || [dict get $lef_ports $name] ne $direction} {
      lappend wrong $name
    }
  }
  dict for {name direction} $lef_ports {
    if {![dict exists $ports $name]} {
      lappend wrong $name
    }
  }
  check [expr {![llength $wrong]}] lef_pins "[dict size $lef_ports] signal pins against [dict size $ports] ports[expr {[llength $wrong] ? ", differing: [examples $wrong]" : ""}]"
  check [expr {$lef_supplies eq $supply_ports && [dict size $lef_supplies] == 2}] lef_supplies \
    "abstract [join $lef_supplies { }], database [join $supply_ports { }] (supply, shapes)"

  set closed {}
  foreach box [$master getObstructions] {
    if {[$box getDX] == [$die dx] && [$box getDY] == [$die dy]} {
      lappend closed [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer in $closed} continue
    set layer
  }]
  check [expr {![llength $open_layers]}] lef_obstruction "closed over the die: [join [lsort $closed] {, }][expr {[llength $open_layers] ? "; open: [join $open_layers {, }]" : ""}]"
}

# Timing models
# Arcs and voltages are read from the text, pins through the timer.
set tree_latency {}
foreach {corner voltage} {slow 1.08 fast 1.32} {
  set path $views/cavern_dwa_$corner.lib
  set text [read_text $path]
  read_liberty $path
  set cell [get_lib_cells -quiet ${design_top}_$corner/$design_top]
  if {$cell eq ""} {
    check 0 lib_$corner "no cell $design_top in library ${design_top}_$corner"
    continue
  }
  set wrong {}
  set found 0
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    incr found
    if {![dict exists $ports $name] || [dict get $ports $name] ne [get_property $pin direction]} {
      lappend wrong $name
    }
  }
  set no_arc {}
  foreach chunk [lrange [split [string map [list "pg_pin(\"" "pg_pin " "pin(\"" \u0001] $text] \u0001] 1 end] {
    set name [string range $chunk 0 [expr {[string first "\"" $chunk] - 1}]]
    # A bus's last bit runs on into the next bus's header, so only its first direction counts.
    regexp {direction : (\w+);} $chunk -> direction
    if {$direction eq "output" && ![regexp {timing_type : rising_edge;} $chunk]} {
      lappend no_arc $name
    }
    if {$name eq "core_clk" && [regexp {max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $chunk -> latency]} {
      dict set tree_latency $corner $latency
    }
  }
  set voltage_ok [regexp "nom_voltage : $voltage;" $text]
  check [expr {![llength $wrong] && $found == [dict size $ports] && ![llength $no_arc] && $voltage_ok}] lib_$corner \
    "$found of [dict size $ports] ports, [llength $no_arc] outputs without a clock-to-output arc, nominal voltage [expr {$voltage_ok ? $voltage : "not $voltage"}][expr {[llength $wrong] ? ", differing: [examples $wrong]" : ""}][expr {[llength $no_arc] ? ", no arc: [examples $no_arc]" : ""}]"
}
if {[dict exists $tree_latency slow] && [dict exists $tree_latency fast]} {
  set slow [dict get $tree_latency slow]
  set fast [dict get $tree_latency fast]
  check [expr {$fast < 0.8 * $slow}] corners "core_clk insertion delay $slow ns slow, $fast ns fast"
} else {
  check 0 corners "no core_clk insertion delay in one of the models"
}

# Parasitics
foreach corner {slow fast} {
  set header [join [first_lines $views/cavern_dwa_$corner.spef 20] \n]
  check [regexp "\\*DESIGN \"$design_top\"" $header] spef_$corner "header of cavern_dwa_$corner.spef names [expr {[regexp {\*DESIGN "([^"]*)"} $header -> name] ? $name : "no design"}]"
}

# Netlists
set plain [join [first_lines $views/cavern_dwa.v 3000] \n]
set powered [join [first_lines $views/cavern_dwa.pg.v 3000] \n]
set plain_ok [expr {![regexp {inout VDD;} $plain] && [regexp "module $design_top " $plain]}]
set powered_ok [expr {[regexp {inout VDD;} $powered] && [regexp {inout VSS;} $powered]}]
check [expr {$plain_ok && $powered_ok}] netlists "without supplies [expr {$plain_ok ? "has no supply port" : "is wrong"}], with supplies [expr {$powered_ok ? "has VDD and VSS" : "lacks VDD or VSS"}]"

# Constraints by mode
foreach {mode core fab} {func 8.0000 20.0000 shift 40.0000 40.0000} {
  set text [read_text $views/cavern_dwa.$mode.sdc]
  set ok [expr {[regexp "create_clock -name core_clk -period $core " $text] && [regexp "create_clock -name fab_clk -period $fab " $text]}]
  check $ok sdc_$mode "core_clk and fab_clk [expr {$ok ? "at $core and $fab ns" : "not at $core and $fab ns"}]"
}

puts "HANDOFF CHECK [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures > 0}]
