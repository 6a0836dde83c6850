// Beat to lane split: reads the dark and gain word of each beat and hands the lanes one
// sub-beat of LANES pixels a cycle. Two beat slots alternate, so the calibration read of one
// beat overlaps the lanes' work on the other. The macro read data is captured straight into
// the slot that asked for it, which is why a slot is claimed when its read is issued. Valid,
// column, threshold, polarity and the row and frame ends of each sub-beat follow it through
// the lanes in one shared pipeline here, whose stages match the lanes' five. The threshold,
// polarity and column that every lane reads come from one register copy per group of four
// lanes, so each copy drives only its own stretch of the lane row.
module dwa_lane_feed #(
  parameter int LANES = 16,
  parameter int GROUPS = (LANES + 3) / 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic beat_valid,
  output logic beat_ready,
  // the feed needs only the pixels, the beat index and the row and frame ends
  /* verilator lint_off UNUSEDSIGNAL */
  input  dwa_pkg::beat_t beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0] beat_threshold,
  input  logic beat_pol,
  input  logic beat_bank,

  output logic cal_read,
  output logic [7:0] cal_address,
  input  logic cal_hold,
  input  logic [319:0] cal_rdata,

  input  logic advance,
  output logic [LANES*10-1:0] lane_pixel,
  output logic [LANES*10-1:0] lane_dark,
  output logic [LANES*10-1:0] lane_gain,
  output logic stage2_valid,
  output logic [GROUPS*10-1:0] stage2_threshold,
  output logic [GROUPS-1:0] stage2_pol,
  output logic stage3_valid,
  output logic [GROUPS*11-1:0] stage3_x,
  output logic stage4_row_last,
  output logic stage5_valid,
  output logic [10:0] stage5_x,
  output logic stage5_row_last,
  output logic stage5_frame_last,

  output logic idle
);

  import dwa_pkg::*;

  localparam int SUBS = BEAT_PIXELS / LANES;
  localparam int SUB_BITS = (SUBS > 1) ? $clog2(SUBS) : 1;

  typedef struct packed {
    logic [BEAT_PIXELS*PIXEL_BITS-1:0] pixels;
    logic [BEAT_BITS-1:0] beat;
    logic row_last;
    logic frame_last;
    logic [9:0] threshold;
    logic pol;
  } slot_t;

  slot_t slot [2];
  logic [319:0] slot_cal [2];
  logic [1:0] slot_full;
  logic [1:0] slot_ready;
  logic write_select;
  logic read_select;
  logic capture;
  logic capture_select;
  logic [SUB_BITS-1:0] sub;
  logic last_sub;
  logic consume;
  logic release_slot;
  logic accept;
  slot_t incoming;
  slot_t current;
  logic [319:0] current_cal;
  logic lane_valid;
  logic [10:0] lane_x;

  // sub-beat control, one entry per lane stage
  logic [5:1] stage_valid;
  logic [10:0] stage_x [1:5];
  logic [5:1] stage_row_last;
  logic [5:1] stage_frame_last;
  logic [9:0] stage_threshold;
  logic stage_pol;
  logic [9:0] group_threshold [GROUPS];
  logic [GROUPS-1:0] group_pol;
  logic [10:0] group_x [GROUPS];

  assign incoming = '{pixels: beat.pixels, beat: beat.beat, row_last: beat.row_last, frame_last: beat.frame_last,
                      threshold: beat_threshold, pol: beat_pol};

  assign last_sub = (SUBS == 1) ? 1'b1 : (sub == SUB_BITS'(SUBS - 1));
  assign consume = advance & lane_valid;
  assign release_slot = consume & last_sub;

  // A slot can be claimed in the cycle its last sub-beat enters the lanes.
  assign beat_ready = ~cal_hold & (~slot_full[write_select] | (release_slot & (read_select == write_select)));
  assign accept = beat_valid & beat_ready;
  assign cal_read = accept;
  assign cal_address = {beat_bank, beat.beat};

  // slot bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_ready <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      capture <= 1'b0;
      capture_select <= 1'b0;
    end else begin
      capture <= accept;
      if (accept) begin
        capture_select <= write_select;
        write_select <= ~write_select;
      end
      for (int i = 0; i < 2; i++) begin
        if (accept && write_select == 1'(i)) begin
          slot_full[i] <= 1'b1;
          slot_ready[i] <= 1'b0;
        end else if (release_slot && read_select == 1'(i)) begin
          slot_full[i] <= 1'b0;
          slot_ready[i] <= 1'b0;
        end else if (capture && capture_select == 1'(i)) begin
          slot_ready[i] <= 1'b1;
        end
      end
      if (release_slot) begin
        read_select <= ~read_select;
      end
    end
  end

  // Sub-beat count. With one sub-beat a beat it is tied to zero, because a counter bit would
  // index past the end of the beat in the lane selects below.
  if (SUBS > 1) begin : g_sub
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sub <= '0;
      end else if (consume) begin
        sub <= last_sub ? '0 : sub + 1'b1;
      end
    end
  end else begin : g_one_sub
    assign sub = '0;
  end

  // beat and calibration data
  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[i] <= '0;
      end else if (accept && write_select == 1'(i)) begin
        slot[i] <= incoming;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_cal[i] <= '0;
      end else if (capture && capture_select == 1'(i)) begin
        slot_cal[i] <= cal_rdata;
      end
    end
  end

  // sub-beat select
  assign current = slot[read_select];
  assign current_cal = slot_cal[read_select];
  assign lane_valid = slot_full[read_select] & slot_ready[read_select];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_pixel[j*10 +: 10] = current.pixels[(32'(sub) * LANES + j) * PIXEL_BITS +: PIXEL_BITS];
      lane_dark[j*10 +: 10] = current_cal[(32'(sub) * LANES + j) * 20 +: 10];
      lane_gain[j*10 +: 10] = current_cal[(32'(sub) * LANES + j) * 20 + 10 +: 10];
    end
  end

  assign lane_x = 11'(32'(current.beat) * BEAT_PIXELS + 32'(sub) * LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_row_last <= '0;
      stage_frame_last <= '0;
      stage_threshold <= '0;
      stage_pol <= 1'b0;
      for (int k = 1; k <= 5; k++) begin
        stage_x[k] <= '0;
      end
    end else if (advance) begin
      stage_valid <= {stage_valid[4:1], lane_valid};
      stage_row_last <= {stage_row_last[4:1], current.row_last & last_sub};
      stage_frame_last <= {stage_frame_last[4:1], current.frame_last & last_sub};
      stage_threshold <= current.threshold;
      stage_pol <= current.pol;
      stage_x[1] <= lane_x;
      for (int k = 2; k <= 5; k++) begin
        stage_x[k] <= stage_x[k-1];
      end
    end
  end

  // lane copies
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_threshold[g] <= '0;
        group_pol[g] <= 1'b0;
        group_x[g] <= '0;
      end else if (advance) begin
        group_threshold[g] <= stage_threshold;
        group_pol[g] <= stage_pol;
        group_x[g] <= stage_x[2];
      end
    end

    assign stage2_threshold[g*10 +: 10] = group_threshold[g];
    assign stage2_pol[g] = group_pol[g];
    assign stage3_x[g*11 +: 11] = group_x[g];
  end

  assign stage2_valid = stage_valid[2];
  assign stage3_valid = stage_valid[3];
  assign stage4_row_last = stage_row_last[4];
  assign stage5_valid = stage_valid[5];
  assign stage5_x = stage_x[5];
  assign stage5_row_last = stage_row_last[5];
  assign stage5_frame_last = stage_frame_last[5];
  assign idle = ~(|slot_full) & ~(|stage_valid);

  a_capture_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !capture || slot_full[capture_select]);

endmodule
