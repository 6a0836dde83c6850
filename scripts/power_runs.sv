`timescale 1ns/1ps
// Camera beat window of a run, bound into the testbench for the power report
module power_runs_window (
  input logic clk,
  input logic valid,
  input logic ready
);

  realtime first_ns = -1.0;
  realtime last_ns = -1.0;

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
