// Writes the current row's labels into the label line buffer, one beat per cycle at most
module dwa_label_writer
  import dwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic [X_BITS-1:0] push_x0,
  input  logic [X_BITS-1:0] push_x1,
  input  logic [LABEL_BITS-1:0] push_label,
  input  logic push_ovf,
  output logic room,

  input  logic row_close,
  output logic row_idle,

  input  logic hold,
  output logic wr_en,
  output logic [BEAT_BITS-1:0] wr_beat,
  output logic [BEAT_PIXELS*12-1:0] wr_data
);

  localparam int DEPTH = 4;

  // run queue
  logic [X_BITS-1:0] q_x0 [DEPTH];
  logic [X_BITS-1:0] q_x1 [DEPTH];
  logic [LABEL_BITS-1:0] q_label [DEPTH];
  logic q_ovf [DEPTH];
  logic [1:0] q_rd;
  logic [1:0] q_wr;
  logic [2:0] q_count;
  logic pop;

  assign room = q_count != 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_rd <= '0;
      q_wr <= '0;
      q_count <= '0;
    end else begin
      if (push) q_wr <= q_wr + 1'b1;
      if (pop) q_rd <= q_rd + 1'b1;
      q_count <= q_count + {2'b0, push} - {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      q_x0[q_wr] <= push_x0;
      q_x1[q_wr] <= push_x1;
      q_label[q_wr] <= push_label;
      q_ovf[q_wr] <= push_ovf;
    end
  end

  // beat assembly
  logic [BEAT_PIXELS*12-1:0] buffer;
  logic [BEAT_BITS-1:0] buffer_beat;
  logic dirty;
  logic started;
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] cur;
  logic [BEAT_PIXELS*12-1:0] piece;
  logic have;
  logic spill;

  assign have = q_count != 3'd0 && !hold;
  assign cur = started ? beat : q_x0[q_rd][X_BITS-1:4];

  always_comb begin
    logic [X_BITS-1:0] x;
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      x = {cur, 4'(i)};
      if (x >= q_x0[q_rd] && x <= q_x1[q_rd]) piece[12*i +: 12] = {1'b1, q_ovf[q_rd], 1'b0, q_label[q_rd]};
      else piece[12*i +: 12] = '0;
    end
  end

  assign spill = dirty && (have ? buffer_beat != cur : row_close && !hold);
  assign pop = have && cur == q_x1[q_rd][X_BITS-1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b0;
      started <= 1'b0;
    end else begin
      if (have) dirty <= 1'b1;
      else if (spill) dirty <= 1'b0;
      if (pop) started <= 1'b0;
      else if (have) started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (have) begin
      beat <= cur + 1'b1;
      buffer_beat <= cur;
      buffer <= (spill || !dirty) ? piece : (buffer | piece);
    end else if (spill) begin
      buffer <= '0;
    end
  end

  // the finished beat leaves from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) wr_en <= 1'b0;
    else wr_en <= spill;
  end

  always_ff @(posedge clk) begin
    if (spill) begin
      wr_beat <= buffer_beat;
      wr_data <= buffer;
    end
  end

  assign row_idle = q_count == 3'd0 && !dirty && !wr_en;

endmodule
