// Clock gate for SRAM clock pins, forced off in scan shift
module dwa_sram_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(en & ~scan_en),
    .SCE(1'b0),
    .GCLK(gclk)
  );

endmodule
