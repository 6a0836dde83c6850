# Synthesis script: gatesyn tools/synth.tcl, run from the project's root
source flow/cavern_dwa/config.tcl

set synth_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries at the slow corner, cells first since the first file sets the units
read_liberty -dont_use $synth_dont_use $cell_lib(slow)
foreach lib $macro_lib(slow) {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
read_lef -library {*}$macro_lefs

# Registers
# Registers keep their names and are not merged, so the register-level checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gates on enabled banks, with the test enable left for the scan step
unset_dont_use $clock_gate_cell
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits

set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
read_rtl -top $design_top {*}$sources
link_design $design_top

# The clock gates of the RTL stay as instantiated, also where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Aim at 90% of the period: the synthesizer otherwise spends every spare picosecond on area, and
# the placed wires then take the margin back.
set_layout_estimate -figures {aim 0.9}
# Stages for the equivalence check, when SYNTH_HINTS names a folder for them
set synthesize_options {}
if {[info exists ::env(SYNTH_HINTS)]} {
  lappend synthesize_options -stages $::env(SYNTH_HINTS)
}
synthesize -effort medium {*}$synthesize_options

report_results > $synth_dir/synth_results.txt
report_cell_usage > $synth_dir/synth_cells.txt
report_design_area > $synth_dir/synth_area.txt
report_checks -path_count 20 > $synth_dir/synth_paths.txt
write_netlist $synth_dir/synth.v

if {[info exists ::env(SYNTH_HINTS)]} {
  write_hints $::env(SYNTH_HINTS)
}
