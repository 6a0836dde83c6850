# Scan insertion on the database: flop swap after the floorplan, chains by location after placement

proc scan_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name for scan"
  }
  return $net
}

# Clock gates that drive an SRAM keep their test enable low, so the macros stay off in shift.
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc scan_swap {flop_master scan_master gate_master} {
  set block [ord::get_db_block]
  set scan [[ord::get_db] findMaster $scan_master]
  set enable [scan_net scan_en]
  set flops 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $flop_master} {
      # The scan flop has two pins more, so it takes the register's place under the same name.
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      [$inst findITerm SCE] connect $enable
      # Each flop loops on itself until the chains are stitched, so no scan input floats.
      set q [dict get $nets Q]
      if {$q eq "NULL"} {
        set q [odb::dbNet_create $block ${name}_scan_q]
        [$inst findITerm Q] connect $q
      }
      [$inst findITerm SCD] connect $q
      incr flops
    } elseif {$master eq $gate_master} {
      set test [$inst findITerm SCE]
      if {[$test getNet] ne $enable && ![drives_macro [[$inst findITerm GCLK] getNet]]} {
        $test disconnect
        $test connect $enable
        incr gates
      }
    }
  }
  puts "scan: $flops flops swapped to $scan_master, $gates clock gates opened by scan_en"
}

# The clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_root_cache
  set name [$net getName]
  if {[info exists clock_root_cache($name)]} {
    return $clock_root_cache($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
            break
          }
        }
      }
    }
  }
  set clock_root_cache($name) $root
  return $root
}

# Serpentine order over horizontal strips, so each chain links near neighbours
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# Stitch one chain: scan_in -> SCD ... Q -> SCD ... Q -> scan_out
proc stitch_chain {index flops} {
  global scan_chain_list
  lappend scan_chain_list [list $index [lmap inst $flops {$inst getName}]]
  set block [ord::get_db_block]
  set input [scan_net "scan_in\[$index\]"]
  set previous $input
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  # The tie that held the scan output low goes with its last load.
  if {$old ne "NULL" && $old ne $previous && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

# Chains by clock domain: core chains 0 .. core_chains-1, the fabric chain last. No chain ends on the
# first stage of a synchronizer, since its output would then be sampled in shift as well.
proc scan_stitch {scan_master core_clock fabric_clock core_chains fabric_chain first_stage_patterns} {
  set block [ord::get_db_block]
  set domains [dict create $core_clock {} $fabric_clock {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', which no chain serves"
    }
    dict lappend domains $root $inst
  }
  set strip [dbu 50.0]
  set core [serpentine [dict get $domains $core_clock] $strip]
  set count [llength $core]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    stitch_chain $chain [chain_end [lrange $core $first $last] $first_stage_patterns]
  }
  stitch_chain $fabric_chain [chain_end [serpentine [dict get $domains $fabric_clock] $strip] $first_stage_patterns]
  write_chain_list
  puts "scan: $count core flops in $core_chains chains, [llength [dict get $domains $fabric_clock]] fabric flops in chain $fabric_chain"
}

proc first_stage {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Move a synchronizer's first stage away from the end of its chain
proc chain_end {flops patterns} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index] $patterns]} break
  }
  if {$index < 0} {
    error "a scan chain holds only synchronizer first stages"
  }
  set last [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $last]]
}

# Chain list for the shift simulation: a header line a chain, then its flops from scan_in to scan_out
proc write_chain_list {} {
  global scan_chain_list
  set file [open [report_file scan_chains.txt] w]
  foreach chain $scan_chain_list {
    lassign $chain index names
    puts $file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $names]"
    foreach name $names {
      puts $file "  $name"
    }
  }
  close $file
}
