# Hand-off views of the routed block, one kind of view a run
# HANDOFF_VIEW is abstract, corner (with HANDOFF_CORNER) or sdc (with HANDOFF_MODE).
source flow/cavern_dwa/config.tcl
source flow/lib/extraction.tcl

set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $out
read_db $::env(HANDOFF_DB)

proc read_corner_libraries {corner} {
  define_corners $corner
  read_liberty -corner $corner $::cell_lib($corner)
  foreach lib $::macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

switch -- $view {
  abstract {
    # Every routing layer that the block uses is closed over the whole die, so the top routes
    # nothing across it below TopMetal1 and reaches the pins at the edge only.
    write_abstract_lef -bloat_occupied_layers $out/$design_top.lef

    # Fill cells carry no logic and no pins but the supplies, so both netlists leave them out.
    write_verilog -remove_cells {sg13g2_fill_*} $out/$design_top.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $out/$design_top.pg.v
  }

  corner {
    set corner $::env(HANDOFF_CORNER)
    read_corner_libraries $corner

    # Parasitics
    # One nominal extraction with the capacitance scaled per corner, as sign-off reads it
    puts "cut layers with the LEF's resistance: [use_lef_via_resistance $tech_lef]"
    define_process_corner -ext_model_index 0 X
    set corner_rules [scaled_rules $rc_rules $rc_cap_scale($corner) [file join [file dirname $out] rules_$corner.rules]]
    extract_parasitics -ext_model_file $corner_rules
    write_spef $out/${design_top}_$corner.spef
    read_spef -corner $corner $out/${design_top}_$corner.spef

    # Constraints for the model
    # The functional constraints are copied without set_driving_cell. With it the model counts the
    # input buffer's delay into every arc from an input, and the top then counts its own driver again.
    set model_sdc $out/model_sdc_$corner
    file mkdir $model_sdc
    set removed 0
    foreach name {func.sdc common.sdc} {
      set kept {}
      foreach line [split [read_text constraints/$name] \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
          incr removed
        } else {
          lappend kept $line
        }
      }
      set file [open $model_sdc/$name w]
      puts -nonewline $file [join $kept \n]
      close $file
    }
    if {$removed == 0} {
      error "no set_driving_cell line found in constraints/func.sdc or constraints/common.sdc"
    }
    puts "model constraints: $removed set_driving_cell line(s) left out"

    set ::clock_tree_built 1
    read_sdc $model_sdc/func.sdc
    set_propagated_clock [all_clocks]

    # One corner in this run, so the model carries this corner's delays alone.
    write_timing_model -corner $corner -library_name ${design_top}_$corner -cell_name $design_top \
      $out/${design_top}_$corner.lib
  }

  sdc {
    # The port budgets are measured from the mean clock arrival, so the constraints are read with
    # the slow corner's parasitics and written with the register that stands for that mean.
    set mode $::env(HANDOFF_MODE)
    read_corner_libraries slow
    read_spef -corner slow $out/${design_top}_slow.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $out/$design_top.$mode.sdc
  }

  default {
    error "unknown hand-off view $view"
  }
}
