// Single-port 512 x 32 macro
module dwa_sram_1p512x32 (
  input  logic clk,
  input  logic scan_en,
  input  logic en,
  input  logic we,
  input  logic [8:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  dwa_pkg::bist_req_t bist_req
);

  logic gclk;
  logic clock_en;
  logic bist_access;

  assign bist_access = bist_req.en & bist_req.men & (bist_req.ren | bist_req.wen);
  assign clock_en = en | bist_access;

  dwa_sram_clock_gate u_gate (
    .clk(clk),
    .en(clock_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(gclk),
    .A_MEN(en),
    .A_WEN(we),
    .A_REN(en & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM('1),
    .A_BIST_CLK(gclk),
    .A_BIST_EN(bist_req.en),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_req.wen),
    .A_BIST_REN(bist_req.ren & ~bist_req.wen),
    .A_BIST_ADDR(bist_req.addr[8:0]),
    .A_BIST_DIN(bist_req.din[31:0]),
    .A_BIST_BM('1)
  );

  // BIST_EN switching rule of the macro
  assert property (@(posedge clk) !$isunknown($past(bist_req.en)) && $changed(bist_req.en) |-> !en && !$past(en))
    else $error("%m: functional access next to a BIST_EN edge");

endmodule
