# Block pins by interface and edge
set stage_start 2_2_macros
source flow/cavern_dwa/setup.tcl
source flow/lib/rows.tcl

set plan [row_plan]
set core [core_box]
set centre [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]

proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

# Port names in bus order, so that -order keeps every bus in sequence along its edge
proc ports {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Camera, north edge, inside the narrow spine of R1
set r1_spine [dict get $macro_rows R1 spine]
set_io_pin_constraint -group -order -region top:[span [expr {$centre - $r1_spine / 2.0}] [expr {$centre + $r1_spine / 2.0}]] \
  -pin_names [ports cam_valid cam_ready cam_last {cam_frame[*]} {cam_row[*]} {cam_delay[*]} {cam_pixels[*]}]

# Pass-through bus, in on the west edge and out on the east edge, level with band T
set band_t [dict get $plan bands T]
set band_t_span [span [dict get $band_t bottom] [dict get $band_t top]]
set_io_pin_constraint -group -order -region left:$band_t_span -pin_names [ports wave_in_valid {wave_in_data[*]}]
set_io_pin_constraint -group -order -region right:$band_t_span -pin_names [ports wave_out_valid {wave_out_data[*]}]

# South edge, inside the spine: drop records west, clocks, resets and test in the centre, host east
set half [expr {$spine_width / 2.0}]
set_io_pin_constraint -group -order -region bottom:[span [expr {$centre - $half}] [expr {$centre - $half / 3.0}]] \
  -pin_names [ports rec_valid rec_ready rec_last {rec_data[*]}]
set_io_pin_constraint -group -order -region bottom:[span [expr {$centre - $half / 3.0}] [expr {$centre + $half / 3.0}]] \
  -pin_names [ports {scan_in[*]} core_clk core_rst_n test_mode scan_en fab_rst_n fab_clk {scan_out[*]}]
set_io_pin_constraint -group -order -region bottom:[span [expr {$centre + $half / 3.0}] [expr {$centre + $half}]] \
  -pin_names [ports ahb_hsel ahb_hready {ahb_htrans[*]} ahb_hwrite {ahb_hsize[*]} {ahb_hburst[*]} {ahb_hprot[*]} {ahb_haddr[*]} {ahb_hwdata[*]} {ahb_hrdata[*]} ahb_hreadyout ahb_hresp irq]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

stage_save 2_3_pins
