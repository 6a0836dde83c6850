# Opening and saving flow stages

proc stage_file {stage suffix} {
  return [file join $::env(BUILD_DIR) $stage.$suffix]
}

proc report_file {name} {
  file mkdir [file join $::env(BUILD_DIR) reports]
  return [file join $::env(BUILD_DIR) reports $name]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

# Area of all instances in um2, each register counted as the scan flop it will become
proc instance_area {{flop_master ""} {scan_master ""}} {
  set area 0.0
  set scan_area 0.0
  if {$scan_master ne ""} {
    set master [[ord::get_db] findMaster $scan_master]
    set scan_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {$scan_master ne "" && [$master getName] eq $flop_master} {
      set area [expr {$area + $scan_area}]
    } else {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc core_box {} {
  return [[ord::get_db_block] getCoreArea]
}

proc report_utilization {label} {
  set core [core_box]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [instance_area]
  puts [format "%s: core %.1f x %.1f um, instances %.0f um2, utilization %.2f%%" $label \
    [um [$core dx]] [um [$core dy]] $used [expr {100.0 * $used / $core_area}]]
}

proc stage_save {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  report_utilization $stage
}
