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
