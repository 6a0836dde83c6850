# Margins, interfaces and crossings for both modes; the mode file creates the clocks first

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Port budgets count from the mean arrival of the clock at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Camera, north edge
set camera_in [get_ports {cam_valid cam_pixels[*] cam_frame[*] cam_row[*] cam_delay[*] cam_last}]
set_input_delay {*}$core_outside -max 3.2 $camera_in
set_input_delay {*}$core_outside -min 0.0 $camera_in
set_output_delay {*}$core_outside -max 3.2 [get_ports cam_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cam_ready]

# Pass-through bus, in on the west edge and out on the east edge
set wave_in [get_ports {wave_in_valid wave_in_data[*]}]
set_input_delay {*}$core_outside -max 4.0 $wave_in
set_input_delay {*}$core_outside -min 0.0 $wave_in
set wave_out [get_ports {wave_out_valid wave_out_data[*]}]
set_output_delay {*}$core_outside -max 4.0 $wave_out
set_output_delay {*}$core_outside -min 0.0 $wave_out

# Drop records, south edge
set_input_delay {*}$core_outside -max 3.6 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set records_out [get_ports {rec_valid rec_data[*] rec_last}]
set_output_delay {*}$core_outside -max 3.6 $records_out
set_output_delay {*}$core_outside -min 0.0 $records_out

# AHB-Lite and the interrupt, south edge, fabric clock
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$fab_outside -max 11.0 $ahb_in
set_input_delay {*}$fab_outside -min 0.0 $ahb_in
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fab_outside -max 11.0 $ahb_out
set_output_delay {*}$fab_outside -min 0.0 $ahb_out

# Scan ports, south edge: chains 0 to 14 shift on the core clock and chain 15 on the fabric clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fab_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[15]}]

# Raw resets
# Both resets are asynchronous pins that only feed the reset synchronizers. The bound keeps the wire
# to the first stage within one core period, and the hold check is meaningless for an asynchronous pin.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Fabric to core
# The bridge's request and the fabric reset's copy in the core enter two-flop synchronizers, and the
# held address and write data are read only after the request has been synchronized. The bound keeps
# each wire within one core period, and there is no hold relation between the two clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Core to fabric
# The acknowledge, the interrupt sources and the core reset's copy in the fabric enter two-flop
# synchronizers. The read data and status have no reset and are loaded a cycle before the acknowledge
# rises, so they hold until the fabric has taken them behind the synchronized acknowledge.
# The bound and the missing hold check have the same reason as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
