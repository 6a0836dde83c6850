# Settings of the cavern_dwa flow, by stage

set design_top cavern_dwa

# Kit views
# The flow platform's views come first, as sign-off reads them; the kit's own fill in the SRAMs that
# the platform lacks. Its technology LEF names other via rules than the kit's.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set rc_rules $platform_dir/rcx_patterns.rules
# Capacitance per corner, as sign-off scales its one nominal extraction
array set rc_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Liberty of the SRAMs comes from the kit: the platform's copies of the two 64-bit single-port macros
# give max_capacitance as the string "6.4e-14" in pF, which no load can meet, where the kit's give 0.064.
proc kit_view {kind name} {
  set platform $::platform_dir/$kind/$name
  set kit $::kit_dir/sg13g2_sram/$kind/$name
  if {$kind eq "lib" && [file exists $kit]} {
    return $kit
  }
  if {[file exists $platform]} {
    return $platform
  }
  return $kit
}

# SRAM macros, by type
set macro_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [kit_view lef $master.lef]
  lappend macro_lib(slow) [kit_view lib ${master}_slow_1p08V_125C.lib]
  lappend macro_lib(fast) [kit_view lib ${master}_fast_1p32V_m55C.lib]
  lappend macro_lib(typ) [kit_view lib ${master}_typ_1p20V_25C.lib]
}

# Synthesis
# Only the plain reset flop may appear, so that every register swaps one for one to the scan flop.
# Latches, tri-states, delay cells and the clock gate without a test enable stay out.
set synth_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp
}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_bits 4

# Floorplan
set core_utilization 0.62
set core_aspect 1.6
# Locked outline of release 1.2: 5,657,572 um2 of instances (flops as scan flops, macros included) of
# the netlist at its RTL freeze, at 62% and 1.6:1, rounded to whole sites and rows. With the margins
# the die is 3,840.0 x 2,411.64 um. The labeling at the row rule starts it at about 57.7%.
set core_size {3819.84 2388.96}
set core_margin 10.0
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Macro rows, north to south
# Each row lists the macros west of the spine and east of it, both counted outward from the spine,
# as {master instance-pattern pins-face}. A band of logic lies below a row unless its weight is 0,
# and the weights share out the height that the rows leave. The weights follow the cells of each
# band's units, synthesized alone (thousands): L lanes, feed, camera, calibration and run builder 65.1;
# K labeler and run slice 37.5; T assigner, trajectory, mapper and pass-through 24.4; M moment store,
# registers, host, records and BIST 18.1. The run builder's macro faces band L, beside the lanes that
# feed it, so that band K is left to the labeler.
set macro_spacing 10.0
set macro_edge_margin 20.0
set macro_keepout 10.0
set macro_pin_halo 15.0
set spine_width 300.0
# The equivalence macro stands next to the spine, because its read data has about 0.5 ns left for
# the wire to the labeler's capture flops.
set macro_rows {
  R1 {
    spine 160.0
    west {{RM_IHPSG13_1P_256x64_c2_bm_bist u_cal.* south} {RM_IHPSG13_1P_256x64_c2_bm_bist u_cal.* south}}
    east {{RM_IHPSG13_1P_256x64_c2_bm_bist u_cal.* south} {RM_IHPSG13_1P_256x64_c2_bm_bist u_cal.* south}}
    band {L 500}
  }
  R2 {
    west {{RM_IHPSG13_2P_256x32_c2_bm_bist u_runs.* north} {RM_IHPSG13_2P_256x32_c2_bm_bist u_label.* south}}
    east {{RM_IHPSG13_2P_256x32_c2_bm_bist u_label.* south} {RM_IHPSG13_1P_256x64_c2_bm_bist u_cal.* north}}
    band {K 300}
  }
  R3 {
    west {{RM_IHPSG13_2P_256x32_c2_bm_bist u_label.* north} {RM_IHPSG13_2P_256x32_c2_bm_bist u_label.* north}}
    east {{RM_IHPSG13_2P_512x16_c2_bm_bist u_label.* north} {RM_IHPSG13_2P_256x32_c2_bm_bist u_label.* north}}
    band {none 0}
  }
  R4 {
    west {{RM_IHPSG13_1P_512x64_c2_bm_bist u_traj.* south} {RM_IHPSG13_1P_512x32_c2_bm_bist u_map.* south}}
    east {{RM_IHPSG13_1P_512x64_c2_bm_bist u_traj.* south}}
    band {T 185}
  }
  R5 {
    west {{RM_IHPSG13_2P_512x32_c2_bm_bist u_moment.* south} {RM_IHPSG13_1P_512x64_c2_bm_bist u_traj.* north}}
    east {{RM_IHPSG13_2P_512x32_c2_bm_bist u_moment.* south} {RM_IHPSG13_1P_512x64_c2_bm_bist u_traj.* north}}
    band {M 137}
  }
  R6 {
    west {{RM_IHPSG13_2P_512x32_c2_bm_bist u_moment.* north} {RM_IHPSG13_2P_512x32_c2_bm_bist u_moment.* north}}
    east {{RM_IHPSG13_2P_512x32_c2_bm_bist u_moment.* north} {RM_IHPSG13_2P_512x32_c2_bm_bist u_moment.* north}}
    band {none 0}
  }
}
set band_min_height 100.0

# Detailed routing
# The layout of the labeling at the row rule is not finished: its global route overflows, and the
# router would take hours on the violations that this leaves. It stops after three iterations of a
# start and after ten minutes of a call, so that the flow ends in CI's time, and the violations left
# stand in signoff/pending (routing_drc).
set droute_end_iter 3
set droute_time_limit 600

# Pins
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_spacing_tracks 1

# Power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set core_strap_width 1.0
set core_strap_pitch 40.0
set top1_strap_width 6.0
set top1_strap_pitch 75.6
set top2_strap_width 6.0
set top2_strap_pitch 75.6
set supply_pin_fractions {0.1666667 0.5 0.8333333}
set supply_pin_length 10.0

# Scan
set scan_flop sg13g2_sdfrbpq_1
set scan_core_chains 15
set scan_fabric_chain 15
# First stages of the two-flop synchronizers, which must never end a chain
set scan_first_stages {*.meta$* *.meta *.meta\[*}

# Placement
# The placer's target density stays two points above the utilization, so that no area packs to 68%
# while the die averages 62%; dense spots of that kind overflowed Metal2 in global routing.
set place_density_margin 0.02
# Edge pockets beside the macro rows, in percent
set pocket_density 50
set place_padding 1
set place_setup_margin 0.1
set capture_gap_um 2.0
set pnr_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1
}
