# Via resistance for extraction
# The platform's RC settings for estimates overwrite the cut layers' resistance with a tenth of an
# ohm or less, and extraction then reads vias as free. Each cut gets the technology LEF's own value
# back, the one that sign-off uses.
proc use_lef_via_resistance {tech_lef} {
  set file [open $tech_lef]
  set layer ""
  set cut 0
  set count 0
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        if {[llength $words] == 2} {
          set layer [lindex $words 1]
          set cut 0
        }
      }
      TYPE {
        set cut [expr {[lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && $layer ne "" && [string is double -strict [lindex $words 1]]} {
          [[ord::get_db_tech] findLayer $layer] setResistance [lindex $words 1]
          incr count
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
          set cut 0
        }
      }
    }
  }
  close $file
  if {$count == 0} {
    error "no cut resistance found in $tech_lef"
  }
  return $count
}

# Extraction rules with the capacitance scaled
# Sign-off extracts the nominal model once and scales every capacitance by a factor per corner, so
# the flow writes a run-time copy of the rules with the coupling and fringe columns scaled the same.
# Resistance stays nominal, as in sign-off.
proc scaled_rules {rules factor path} {
  if {$factor == 1.0} {
    return $rules
  }
  set in [open $rules]
  set out [open $path w]
  set scaled 0
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 4 && [string is double -strict [lindex $words 0]] && [string is double -strict [lindex $words 3]]} {
      lassign $words distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if {$scaled == 0} {
    error "no table rows found in $rules"
  }
  return $path
}

# Parasitics of each timing corner, each extracted with that corner's capacitance
proc extract_corners {rules corners {spef_stem ""}} {
  define_process_corner -ext_model_index 0 X
  foreach corner $corners {
    set corner_rules [scaled_rules $rules $::rc_cap_scale($corner) [file join $::env(BUILD_DIR) rules_$corner.rules]]
    extract_parasitics -ext_model_file $corner_rules
    set spef [expr {$spef_stem eq "" ? [file join $::env(BUILD_DIR) extracted_$corner.spef] : "${spef_stem}_$corner.spef"}]
    write_spef $spef
    lappend spefs $corner $spef
  }
  foreach {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  return $spefs
}
