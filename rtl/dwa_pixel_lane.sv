// One pixel lane: dark subtraction, gain, threshold, weight and the subpixel edge fraction,
// one pixel a cycle in five stages that all advance together. The lane holds only pixel data.
// Valid, column and configuration travel once for all lanes in the lane feed, which hands each
// stage its own copy. The edge fraction compares this lane's value with the pixel to its left,
// which is the neighbouring lane in the same cycle, or for the first lane (CARRY = 1) the last
// lane of the previous sub-beat, kept in a register. Its numerator and divisor are taken in
// stage 3, and the quotient is a restoring division, two bits in stage 4 and two in stage 5.
module dwa_pixel_lane #(
  parameter bit CARRY = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,

  input  logic [9:0] in_pixel,
  input  logic [9:0] in_dark,
  input  logic [9:0] in_gain,

  input  logic [9:0] stage2_threshold,
  input  logic stage2_pol,
  // only the first lane keeps a carry, and only it needs the valid bits; the column is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic stage2_valid,
  input  logic stage3_valid,
  input  logic [10:0] stage3_x,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [9:0] left_value,
  input  logic left_fg,
  output logic [9:0] mid_value,
  output logic mid_fg,

  output logic early_fg,
  output dwa_pkg::pixel_t out_pixel
);

  import dwa_pkg::*;

  // stage registers
  logic [9:0] diff1;
  logic [9:0] gain1;

  logic [9:0] value2;

  logic fg3;
  logic [10:0] weight3;
  logic [9:0] numerator3;
  logic [9:0] divisor3;

  logic fg4;
  logic [10:0] weight4;
  logic cross4;
  logic [9:0] divisor4;
  logic [9:0] remainder4;
  logic [1:0] quotient4;

  // stage results
  logic [19:0] product;
  logic [11:0] scaled;
  logic [9:0] value;
  logic [9:0] left;
  logic left_is_fg;
  logic [9:0] remainder_a;
  logic [9:0] remainder_b;
  logic [9:0] remainder_c;
  logic quotient_3;
  logic quotient_2;
  logic quotient_1;
  logic quotient_0;

  // One step of the division of 16*num by den. The remainder never exceeds the divisor at a
  // crossing, because the threshold lies between the two pixel values.
  function automatic logic [10:0] divide_step(input logic [9:0] remainder, input logic [9:0] den);
    logic [10:0] doubled;
    logic [10:0] result;
    doubled = {remainder, 1'b0};
    if (doubled >= {1'b0, den}) begin
      result = {1'b1, 10'(doubled - {1'b0, den})};
    end else begin
      result = {1'b0, doubled[9:0]};
    end
    return result;
  endfunction

  // stage 1: dark subtraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff1 <= '0;
      gain1 <= '0;
    end else if (advance) begin
      diff1 <= (in_pixel > in_dark) ? in_pixel - in_dark : '0;
      gain1 <= in_gain;
    end
  end

  // stage 2: gain and clamp
  assign product = diff1 * gain1;
  assign scaled = 12'(product >> 8);
  assign value = scaled[9:0] | {10{|scaled[11:10]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value2 <= '0;
    end else if (advance) begin
      value2 <= value;
    end
  end

  // left neighbour, one stage early for the edge fraction
  if (CARRY) begin : g_carry
    logic [9:0] carry_value;
    logic carry_fg;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        carry_value <= '0;
      end else if (advance && stage2_valid) begin
        carry_value <= left_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        carry_fg <= 1'b0;
      end else if (advance && stage3_valid) begin
        carry_fg <= left_fg;
      end
    end
    assign left = carry_value;
    assign left_is_fg = carry_fg;
  end else begin : g_direct
    assign left = left_value;
    assign left_is_fg = left_fg;
  end

  // stage 3: threshold, weight, and the edge numerator and divisor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fg3 <= 1'b0;
      weight3 <= '0;
      numerator3 <= '0;
      divisor3 <= '0;
    end else if (advance) begin
      fg3 <= stage2_pol ? (value2 <= stage2_threshold) : (value2 >= stage2_threshold);
      weight3 <= stage2_pol ? 11'd1024 - {1'b0, value2} : {1'b0, value2} + 11'd1;
      numerator3 <= (stage2_threshold >= left) ? stage2_threshold - left : left - stage2_threshold;
      divisor3 <= (value2 >= left) ? value2 - left : left - value2;
    end
  end

  assign mid_value = value2;
  assign mid_fg = fg3;

  // stage 4: quotient bits 3 and 2
  assign {quotient_3, remainder_a} = divide_step(numerator3, divisor3);
  assign {quotient_2, remainder_b} = divide_step(remainder_a, divisor3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fg4 <= 1'b0;
      weight4 <= '0;
      cross4 <= 1'b0;
      divisor4 <= '0;
      remainder4 <= '0;
      quotient4 <= '0;
    end else if (advance) begin
      fg4 <= fg3;
      weight4 <= weight3;
      cross4 <= fg3 ^ left_is_fg;
      divisor4 <= divisor3;
      remainder4 <= remainder_b;
      quotient4 <= {quotient_3, quotient_2};
    end
  end

  assign early_fg = fg4;

  // stage 5: quotient bits 1 and 0
  assign {quotient_1, remainder_c} = divide_step(remainder4, divisor4);
  assign quotient_0 = ({remainder_c, 1'b0} >= {1'b0, divisor4});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pixel <= '0;
    end else if (advance) begin
      out_pixel.fg <= fg4;
      out_pixel.w <= weight4;
      out_pixel.e <= cross4 ? {quotient4, quotient_1, quotient_0} : 4'd0;
    end
  end

endmodule
