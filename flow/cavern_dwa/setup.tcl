# Libraries, corners, parasitics and constraints of a stage. $stage_start names the database to open,
# or is "netlist" for the first stage, and $timing_corners may narrow the corners.
source flow/cavern_dwa/config.tcl
source flow/lib/stage.tcl

if {$stage_start eq "netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
} else {
  read_db [stage_file $stage_start odb]
}

if {![info exists timing_corners]} {
  set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}

if {$stage_start eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $design_top
}

source $platform_dir/setRC.tcl
set_dont_use $pnr_dont_use
read_sdc $::env(SDC)

# Layers need the tracks, which the first stage makes.
if {$stage_start ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Options of the router in use, beyond OpenROAD's
set repair_design_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# Row grid
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
