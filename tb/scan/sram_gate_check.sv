`timescale 1ns/1ps
// Bound into every SRAM clock gate for the scan window run
module dwa_sram_gate_check (
  input logic clk,
  input logic en,
  input logic scan_en,
  input logic gclk
);

  int requests = 0;
  int pulses = 0;

  // The gate's latch took scan_en in the low phase before this edge, so with scan_en high at the
  // edge the gated clock must stay low for the whole high phase. We look 1 ns into it.
  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      if (en === 1'b1)
        requests++;
      #1;
      if (gclk !== 1'b0) begin
        pulses++;
        $fatal(1, "SRAM GATE FAIL %m: gated clock %b at %0.1f ns with scan_en high (enable %b)",
               gclk, $realtime, en);
      end
    end
  end

  final
    $display("sram gate %m: %0d scan cycles with the enable high, %0d clock pulses", requests, pulses);

endmodule

bind dwa_sram_clock_gate dwa_sram_gate_check u_check (
  .clk(clk),
  .en(en),
  .scan_en(scan_en),
  .gclk(gclk)
);
