// CAVERN-DWA top level
module cavern_dwa #(
  parameter int LANES = 16
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic cam_valid,
  output logic cam_ready,
  input  logic [159:0] cam_pixels,
  input  logic [15:0] cam_frame,
  input  logic [10:0] cam_row,
  input  logic [15:0] cam_delay,
  input  logic cam_last,

  input  logic wave_in_valid,
  input  logic [255:0] wave_in_data,
  output logic wave_out_valid,
  output logic [255:0] wave_out_data,

  output logic rec_valid,
  input  logic rec_ready,
  output logic [63:0] rec_data,
  output logic rec_last,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic irq
);

  import dwa_pkg::*;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic core_fab_rst_n;
  logic fab_core_rst_n;

  dwa_reset_sync u_rst_core (
    .clk(core_clk),
    .rst_n_raw(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n)
  );

  dwa_reset_sync u_rst_fab (
    .clk(fab_clk),
    .rst_n_raw(fab_rst_n),
    .test_mode(test_mode),
    .rst_n(fab_rst_sync_n)
  );

  dwa_reset_sync u_rst_fab_in_core (
    .clk(core_clk),
    .rst_n_raw(fab_rst_n),
    .test_mode(test_mode),
    .rst_n(core_fab_rst_n)
  );

  dwa_reset_sync u_rst_core_in_fab (
    .clk(fab_clk),
    .rst_n_raw(core_rst_n),
    .test_mode(test_mode),
    .rst_n(fab_core_rst_n)
  );

  // registers
  logic ctrl_enable;
  logic ctrl_pol;
  logic ctrl_bank;
  logic [9:0] threshold;
  logic [10:0] rows;
  logic [8:0] nozzle_base;
  logic [15:0] origin16;
  logic [11:0] pitch16;
  logic [10:0] y_origin;
  logic [15:0] first_delay;
  logic [15:0] v_target;
  logic [11:0] delay_gain;
  logic [23:0] vol_low;
  logic [23:0] vol_high;
  logic [15:0] angle_max;
  logic frame_active;
  logic sweep_start;
  logic fit_start;
  logic sweep_active;
  logic fit_busy;
  logic clear_busy;

  // BIST
  logic bist_start;
  logic [2:0] bist_group;
  logic bist_busy;
  logic bist_fail;
  logic bist_done;
  logic [4:0] bist_under_test;
  logic [4:0] bist_hold;
  logic frame_gate;
  logic pipe_idle;
  logic traj_idle;
  bist_req_t bist_req_line;
  bist_req_t bist_req_cal;
  bist_req_t bist_req_moment;
  bist_req_t bist_req_equiv;
  bist_req_t bist_req_traj;
  logic [191:0] dout_line;
  logic [319:0] dout_cal;
  logic [191:0] dout_moment;
  logic [15:0] dout_equiv;
  logic [255:0] dout_traj;
  logic [31:0] dout_comp;

  // camera interface
  logic cal_stall;
  logic frame_boundary_idle;
  logic beat_valid;
  logic beat_ready;
  beat_t beat;
  logic [9:0] beat_threshold;
  logic beat_pol;
  logic beat_bank;
  logic info_valid;
  logic info_ready;
  frame_info_t info;
  logic cam_info_valid;
  logic cam_info_ready;
  frame_info_t cam_info;

  dwa_cam_if u_cam (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .cam_valid(cam_valid),
    .cam_ready(cam_ready),
    .cam_pixels(cam_pixels),
    .cam_frame(cam_frame),
    .cam_row(cam_row),
    .cam_delay(cam_delay),
    .cam_last(cam_last),
    .enable(ctrl_enable),
    .stall(cal_stall),
    .frame_gate(frame_gate),
    .frame_boundary_idle(frame_boundary_idle),
    .frame_active(frame_active),
    .cfg_threshold(threshold),
    .cfg_pol(ctrl_pol),
    .cfg_rows(rows),
    .cfg_bank(ctrl_bank),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat(beat),
    .beat_threshold(beat_threshold),
    .beat_pol(beat_pol),
    .beat_bank(beat_bank),
    .frame_info_valid(cam_info_valid),
    .frame_info_ready(cam_info_ready),
    .frame_info(cam_info),
    .short_row_event(),
    .long_row_event(),
    .mistag_event(),
    .frame_end_event()
  );

  // The frame's counts cross the die to the assigner in a register of their own, since the
  // camera interface forms them in its next-state logic. The assigner's ready comes from its
  // queue's pointers.
  assign cam_info_ready = !info_valid || info_ready;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      info_valid <= 1'b0;
      info <= '0;
    end else if (cam_info_ready) begin
      info_valid <= cam_info_valid;
      if (cam_info_valid) info <= cam_info;
    end
  end

  // calibration store
  logic cal_read;
  logic [7:0] cal_address;
  logic [319:0] cal_rdata;
  logic cal_hold;
  logic cal_idle;
  logic [13:0] mem_addr;
  logic mem_write;
  logic [31:0] mem_wdata;
  logic cal_req;
  logic cal_ack;
  logic [31:0] cal_host_rdata;

  dwa_cal_store u_cal (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .read(cal_read),
    .address(cal_address),
    .rdata(cal_rdata),
    .hold(cal_hold),
    .stall(cal_stall),
    .host_req(cal_req),
    .host_write(mem_write),
    .host_addr(mem_addr),
    .host_wdata(mem_wdata),
    .host_ack(cal_ack),
    .host_rdata(cal_host_rdata),
    .bist_req(bist_req_cal),
    .bist_hold(bist_hold[1]),
    .idle(cal_idle),
    .bist_dout(dout_cal)
  );

  // lane feed
  logic advance;
  logic [LANES*10-1:0] feed_pixel;
  logic [LANES*10-1:0] feed_dark;
  logic [LANES*10-1:0] feed_gain;
  localparam int LANE_GROUPS = (LANES + 3) / 4;

  logic stage2_valid;
  logic [LANE_GROUPS*10-1:0] stage2_threshold;
  logic [LANE_GROUPS-1:0] stage2_pol;
  logic stage3_valid;
  logic [LANE_GROUPS*11-1:0] stage3_x;
  logic stage4_row_last;
  logic stage5_valid;
  logic [10:0] stage5_x;
  logic stage5_row_last;
  logic stage5_frame_last;
  logic feed_idle;

  dwa_lane_feed #(
    .LANES(LANES),
    .GROUPS(LANE_GROUPS)
  ) u_feed (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat(beat),
    .beat_threshold(beat_threshold),
    .beat_pol(beat_pol),
    .beat_bank(beat_bank),
    .cal_read(cal_read),
    .cal_address(cal_address),
    .cal_hold(cal_hold),
    .cal_rdata(cal_rdata),
    .advance(advance),
    .lane_pixel(feed_pixel),
    .lane_dark(feed_dark),
    .lane_gain(feed_gain),
    .stage2_valid(stage2_valid),
    .stage2_threshold(stage2_threshold),
    .stage2_pol(stage2_pol),
    .stage3_valid(stage3_valid),
    .stage3_x(stage3_x),
    .stage4_row_last(stage4_row_last),
    .stage5_valid(stage5_valid),
    .stage5_x(stage5_x),
    .stage5_row_last(stage5_row_last),
    .stage5_frame_last(stage5_frame_last),
    .idle(feed_idle)
  );

  // pixel lanes
  // Lane 0 takes its left neighbour from the last lane of the previous sub-beat.
  logic [9:0] mid_value [LANES];
  logic mid_fg [LANES];
  logic [LANES-1:0] early_fg;
  pixel_t [LANES-1:0] pixels;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    dwa_pixel_lane #(
      .CARRY(k == 0)
    ) u_lane (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .advance(advance),
      .in_pixel(feed_pixel[k*10 +: 10]),
      .in_dark(feed_dark[k*10 +: 10]),
      .in_gain(feed_gain[k*10 +: 10]),
      .stage2_threshold(stage2_threshold[(k / 4) * 10 +: 10]),
      .stage2_pol(stage2_pol[k / 4]),
      .stage2_valid(stage2_valid),
      .stage3_valid(stage3_valid),
      .stage3_x(stage3_x[(k / 4) * 11 +: 11] | 11'(k)),
      .left_value(mid_value[(k + LANES - 1) % LANES]),
      .left_fg(mid_fg[(k + LANES - 1) % LANES]),
      .mid_value(mid_value[k]),
      .mid_fg(mid_fg[k]),
      .early_fg(early_fg[k]),
      .out_pixel(pixels[k])
    );
  end

  // run builder
  logic runs_valid;
  logic runs_ready;
  run_t runs;
  logic run_idle;

  dwa_run_builder #(
    .LANES(LANES)
  ) u_runs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .lane_valid(stage5_valid),
    .lane_pixels(pixels),
    .lane_x(stage5_x),
    .lane_row_last(stage5_row_last),
    .lane_frame_last(stage5_frame_last),
    .advance(advance),
    .run_valid(runs_valid),
    .run_ready(runs_ready),
    .run(runs),
    .bist_req(bist_req_line),
    .bist_hold(bist_hold[0]),
    .bist_dout(dout_line[191:160]),
    .idle(run_idle)
  );

  // run slice
  logic run_valid;
  logic run_ready;
  run_t run;
  logic slice_idle;

  dwa_run_slice u_run_slice (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(runs_valid),
    .in_ready(runs_ready),
    .in_run(runs),
    .out_valid(run_valid),
    .out_ready(run_ready),
    .out_run(run),
    .idle(slice_idle)
  );

  // labeler
  logic mom_valid;
  logic mom_ready;
  mom_cmd_t mom;
  logic close_valid;
  logic close_ready;
  close_t close;
  logic free_valid;
  logic [LABEL_BITS-1:0] free_label;
  logic label_idle;

  dwa_labeler u_label (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .run_valid(run_valid),
    .run_ready(run_ready),
    .run(run),
    .mom_valid(mom_valid),
    .mom_ready(mom_ready),
    .mom(mom),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close(close),
    .free_valid(free_valid),
    .free_label(free_label),
    .bist_req_lb(bist_req_line),
    .bist_req_eq(bist_req_equiv),
    .bist_hold(bist_hold[0] | bist_hold[3]),
    .idle(label_idle),
    .bist_dout_lb(dout_line[159:0]),
    .bist_dout_eq(dout_equiv)
  );

  // moment accumulator
  logic blob_valid;
  logic blob_ready;
  blob_t blob;
  logic moment_idle;

  dwa_moment_acc u_moment (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cmd_valid(mom_valid),
    .cmd_ready(mom_ready),
    .cmd(mom),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close(close),
    .blob_valid(blob_valid),
    .blob_ready(blob_ready),
    .blob(blob),
    .bist_req(bist_req_moment),
    .bist_hold(bist_hold[2]),
    .idle(moment_idle),
    .bist_dout(dout_moment)
  );

  // drop assigner
  // The window registers go with the first beat of each frame that leaves the camera interface.
  logic frame_start;
  logic record_valid;
  logic record_ready;
  logic [63:0] record_data;
  logic record_last;
  logic traj_valid;
  logic traj_ready;
  traj_cmd_t traj_cmd;

  assign frame_start = beat_valid & beat_ready & beat.frame_first;

  dwa_drop_assigner u_assign (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .frame_start(frame_start),
    .start_frame(beat.frame),
    .start_delay(beat.delay),
    .nozzle_base(nozzle_base),
    .origin16(origin16),
    .pitch16(pitch16),
    .y_origin(y_origin),
    .first_delay(first_delay),
    .blob_valid(blob_valid),
    .blob_ready(blob_ready),
    .blob(blob),
    .free_valid(free_valid),
    .free_label(free_label),
    .info_valid(info_valid),
    .info_ready(info_ready),
    .info(info),
    .beat_valid(record_valid),
    .beat_ready(record_ready),
    .beat_data(record_data),
    .beat_last(record_last),
    .traj_valid(traj_valid),
    .traj_ready(traj_ready),
    .traj_cmd(traj_cmd),
    .drop_done(),
    .frame_done()
  );

  // trajectory unit
  logic res_valid;
  logic [8:0] res_nozzle;
  logic signed [15:0] res_vel;
  logic signed [15:0] res_ang;
  logic [23:0] res_vol;
  logic res_fit_valid;
  logic res_angle_valid;
  logic traj_req;
  logic traj_ack;
  logic traj_error;
  logic [31:0] traj_rdata;
  logic traj_unit_idle;

  dwa_trajectory u_traj (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cmd_valid(traj_valid),
    .cmd_ready(traj_ready),
    .cmd(traj_cmd),
    .sweep_start(sweep_start),
    .fit_start(fit_start),
    .sweep_active(sweep_active),
    .fit_busy(fit_busy),
    .clear_busy(clear_busy),
    .fit_done(),
    .res_valid(res_valid),
    .res_nozzle(res_nozzle),
    .res_vel(res_vel),
    .res_ang(res_ang),
    .res_vol(res_vol),
    .res_fit_valid(res_fit_valid),
    .res_angle_valid(res_angle_valid),
    .host_req(traj_req),
    .host_write(mem_write),
    .host_addr(mem_addr),
    .host_wdata(mem_wdata),
    .host_ack(traj_ack),
    .host_error(traj_error),
    .host_rdata(traj_rdata),
    .bist_req(bist_req_traj),
    .bist_hold(bist_hold[4]),
    .idle(traj_unit_idle),
    .bist_dout(dout_traj)
  );

  // mapper
  logic comp_req;
  logic comp_ack;
  logic comp_error;
  logic [31:0] comp_rdata;
  logic mapper_idle;

  dwa_mapper u_map (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_nozzle(res_nozzle),
    .res_vel(res_vel),
    .res_ang(res_ang),
    .res_vol(res_vol),
    .res_fit_valid(res_fit_valid),
    .res_angle_valid(res_angle_valid),
    .v_target(v_target),
    .delay_gain(delay_gain),
    .vol_low(vol_low),
    .vol_high(vol_high),
    .angle_max(angle_max),
    .fit_start(fit_start),
    .fit_busy(fit_busy),
    .clear_busy(clear_busy),
    .host_req(comp_req),
    .host_write(mem_write),
    .host_addr(mem_addr),
    .host_wdata(mem_wdata),
    .host_ack(comp_ack),
    .host_error(comp_error),
    .host_rdata(comp_rdata),
    .bist_req(bist_req_traj),
    .bist_hold(bist_hold[4]),
    .idle(mapper_idle),
    .bist_dout(dout_comp)
  );

  // record output
  dwa_record_out u_rec (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(record_valid),
    .in_ready(record_ready),
    .in_data(record_data),
    .in_last(record_last),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last)
  );

  // pass-through, one stage at the west edge and one at the east edge
  logic wave_mid_valid;
  logic [255:0] wave_mid_data;

  dwa_wave_pipe u_wave_west (
    .clk(core_clk),
    .in_valid(wave_in_valid),
    .in_data(wave_in_data),
    .out_valid(wave_mid_valid),
    .out_data(wave_mid_data)
  );

  dwa_wave_pipe u_wave_east (
    .clk(core_clk),
    .in_valid(wave_mid_valid),
    .in_data(wave_mid_data),
    .out_valid(wave_out_valid),
    .out_data(wave_out_data)
  );

  // host interface
  logic cmd_valid;
  logic [15:0] cmd_addr;
  logic cmd_write;
  logic [31:0] cmd_wdata;
  logic cmd_done;
  logic [31:0] cmd_rdata;
  logic cmd_error;
  logic core_in_reset;
  logic irq_level;
  logic host_valid;
  logic [15:0] host_addr;
  logic host_write;
  logic [31:0] host_wdata;
  logic host_done;
  logic [31:0] host_rdata;
  logic host_error;

  dwa_ahb_slave u_host (
    .clk(fab_clk),
    .rst_n(fab_rst_sync_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hready(ahb_hready),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .cmd_valid(cmd_valid),
    .cmd_addr(cmd_addr),
    .cmd_write(cmd_write),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .cmd_error(cmd_error),
    .core_in_reset(core_in_reset),
    .irq_level(irq_level),
    .irq(irq)
  );

  dwa_host_bridge u_bridge (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_sync_n),
    .fab_core_rst_n(fab_core_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .core_fab_rst_n(core_fab_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_addr(cmd_addr),
    .cmd_write(cmd_write),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_rdata(cmd_rdata),
    .cmd_error(cmd_error),
    .core_in_reset(core_in_reset),
    .host_valid(host_valid),
    .host_addr(host_addr),
    .host_write(host_write),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .host_error(host_error)
  );

  dwa_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .host_valid(host_valid),
    .host_addr(host_addr),
    .host_write(host_write),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .host_error(host_error),
    .ctrl_enable(ctrl_enable),
    .ctrl_pol(ctrl_pol),
    .ctrl_bank(ctrl_bank),
    .threshold(threshold),
    .rows(rows),
    .nozzle_base(nozzle_base),
    .origin16(origin16),
    .pitch16(pitch16),
    .y_origin(y_origin),
    .first_delay(first_delay),
    .v_target(v_target),
    .delay_gain(delay_gain),
    .vol_low(vol_low),
    .vol_high(vol_high),
    .angle_max(angle_max),
    .frame_active(frame_active),
    .sweep_start(sweep_start),
    .fit_start(fit_start),
    .sweep_active(sweep_active),
    .fit_busy(fit_busy),
    .clear_busy(clear_busy),
    .bist_start(bist_start),
    .bist_group(bist_group),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .bist_done(bist_done),
    .bist_under_test(bist_under_test),
    .mem_addr(mem_addr),
    .mem_write(mem_write),
    .mem_wdata(mem_wdata),
    .cal_req(cal_req),
    .cal_ack(cal_ack),
    .cal_rdata(cal_host_rdata),
    .traj_req(traj_req),
    .traj_ack(traj_ack),
    .traj_rdata(traj_rdata),
    .traj_error(traj_error),
    .comp_req(comp_req),
    .comp_ack(comp_ack),
    .comp_rdata(comp_rdata),
    .comp_error(comp_error),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .irq_level(irq_level)
  );

  // memory BIST
  assign pipe_idle = frame_boundary_idle & cal_idle & feed_idle & run_idle & slice_idle & label_idle & moment_idle;
  assign traj_idle = traj_unit_idle & mapper_idle;

  dwa_mbist_ctrl u_bist (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .start(bist_start),
    .group(bist_group),
    .busy(bist_busy),
    .fail(bist_fail),
    .done(bist_done),
    .under_test(bist_under_test),
    .frame_gate(frame_gate),
    .pipe_idle(pipe_idle),
    .traj_idle(traj_idle),
    .hold(bist_hold),
    .bist_req_line(bist_req_line),
    .bist_req_cal(bist_req_cal),
    .bist_req_moment(bist_req_moment),
    .bist_req_equiv(bist_req_equiv),
    .bist_req_traj(bist_req_traj),
    .dout_line(dout_line),
    .dout_cal(dout_cal),
    .dout_moment(dout_moment),
    .dout_equiv(dout_equiv),
    .dout_traj(dout_traj),
    .dout_comp(dout_comp)
  );

endmodule
