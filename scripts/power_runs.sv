`timescale 1ns/1ps
// Camera beat window of a run, bound into the testbench for the power report
module power_runs_window (
  input logic clk,
  input logic valid,
  input logic ready
);

  realtime first_ns = -1.0;
  realtime last_ns = -1.0;
  real from_ns = -1.0;
  real to_ns = -1.0;
  longint cycles = 0;

  initial begin
    if ($value$plusargs("access_from_ns=%f", from_ns) && $value$plusargs("access_to_ns=%f", to_ns)) begin
      #(to_ns);
      $display("ACCESS_CYCLES %0d", cycles);
    end
  end

  always @(posedge clk)
    if (from_ns >= 0.0 && $realtime > from_ns && $realtime <= to_ns)
      cycles++;

  always @(posedge clk)
    if (valid === 1'b1 && ready === 1'b1) begin
      if (first_ns < 0.0)
        first_ns = $realtime;
      last_ns = $realtime;
    end

  final begin
    $display("FIGURE beats_start_ns %0.0f", first_ns);
    $display("FIGURE beats_end_ns %0.0f", last_ns);
  end

endmodule

bind dwa_tb power_runs_window u_power_runs_window (
  .clk(core_clk),
  .valid(cam_valid),
  .ready(cam_ready)
);

// Accesses of one SRAM macro over the window given by +access_from_ns and +access_to_ns.
// A port counts an access at each rising edge of its clock that finds it enabled for a read or a
// write, in the functional or the BIST mode that BIST_EN selects.
module power_runs_access (
  input logic a_clk,
  input logic a_men,
  input logic a_wen,
  input logic a_ren,
  input logic a_bist_en,
  input logic a_bist_men,
  input logic a_bist_wen,
  input logic a_bist_ren,
  input logic b_clk,
  input logic b_men,
  input logic b_wen,
  input logic b_ren,
  input logic b_bist_en,
  input logic b_bist_men,
  input logic b_bist_wen,
  input logic b_bist_ren
);

  real from_ns = -1.0;
  real to_ns = -1.0;
  longint port_a = 0;
  longint port_b = 0;
  longint both = 0;
  logic a_access;
  logic b_access;
  bit reported = 0;

  initial begin
    if (!$value$plusargs("access_from_ns=%f", from_ns))
      from_ns = -1.0;
    if (!$value$plusargs("access_to_ns=%f", to_ns))
      to_ns = -1.0;
  end

  assign a_access = a_bist_en === 1'b1 ? a_bist_men & (a_bist_wen | a_bist_ren) : a_men & (a_wen | a_ren);
  assign b_access = b_bist_en === 1'b1 ? b_bist_men & (b_bist_wen | b_bist_ren) : b_men & (b_wen | b_ren);

  function automatic bit inside_window();
    return from_ns >= 0.0 && $realtime > from_ns && $realtime <= to_ns;
  endfunction

  // The two ports can share one gated clock, so both are sampled at either edge of a cycle.
  always @(posedge a_clk)
    if (inside_window() && a_access === 1'b1)
      port_a++;

  always @(posedge b_clk)
    if (inside_window() && b_access === 1'b1)
      port_b++;

  always @(posedge a_clk or posedge b_clk)
    if (inside_window() && (a_access === 1'b1 || b_access === 1'b1))
      both++;

  // report once the window has passed, since the run is cut off there
  initial begin
    wait (from_ns >= 0.0);
    #(to_ns - $realtime);
    $display("ACCESS %m %0d %0d %0d", port_a, port_b, both);
  end

endmodule

// one counter in every SRAM macro

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_runs_access u_power_runs_access (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN), .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN),
  .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN),
  .b_bist_en(B_BIST_EN), .b_bist_men(B_BIST_MEN), .b_bist_wen(B_BIST_WEN), .b_bist_ren(B_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist power_runs_access u_power_runs_access (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN), .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN),
  .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN),
  .b_bist_en(B_BIST_EN), .b_bist_men(B_BIST_MEN), .b_bist_wen(B_BIST_WEN), .b_bist_ren(B_BIST_REN)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist power_runs_access u_power_runs_access (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN), .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN),
  .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN),
  .b_bist_en(B_BIST_EN), .b_bist_men(B_BIST_MEN), .b_bist_wen(B_BIST_WEN), .b_bist_ren(B_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist power_runs_access u_power_runs_access (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN), .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN),
  .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0),
  .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist power_runs_access u_power_runs_access (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN), .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN),
  .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0),
  .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist power_runs_access u_power_runs_access (
  .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN),
  .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN), .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN),
  .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0),
  .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0)
);
