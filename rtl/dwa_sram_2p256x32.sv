// Two-port 256 x 32 macro: port A reads, port B writes the bits set in wr_mask
module dwa_sram_2p256x32 (
  input  logic clk,
  input  logic scan_en,
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic wr_en,
  input  logic [7:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  dwa_pkg::bist_req_t bist_req
);

  logic gclk;
  logic clock_en;
  logic bist_read;
  logic bist_write;

  assign bist_read = bist_req.en & bist_req.men & bist_req.ren;
  assign bist_write = bist_req.en & bist_req.men & bist_req.wen;
  assign clock_en = rd_en | wr_en | bist_read | bist_write;

  dwa_sram_clock_gate u_gate (
    .clk(clk),
    .en(clock_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(gclk),
    .A_MEN(rd_en),
    .A_WEN(1'b0),
    .A_REN(rd_en),
    .A_ADDR(rd_addr),
    .A_DIN('0),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM('1),
    .A_BIST_CLK(gclk),
    .A_BIST_EN(bist_req.en),
    .A_BIST_MEN(bist_read),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_req.addr[7:0]),
    .A_BIST_DIN('0),
    .A_BIST_BM('1),
    .B_CLK(gclk),
    .B_MEN(wr_en),
    .B_WEN(wr_en),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(wr_mask),
    .B_BIST_CLK(gclk),
    .B_BIST_EN(bist_req.en),
    .B_BIST_MEN(bist_write),
    .B_BIST_WEN(bist_write),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(bist_req.addr[7:0]),
    .B_BIST_DIN(bist_req.din[31:0]),
    .B_BIST_BM('1)
  );

  // BIST_EN switching rule of the macro
  assert property (@(posedge clk) !$isunknown($past(bist_req.en)) && $changed(bist_req.en) |-> !(rd_en | wr_en) && !$past(rd_en | wr_en))
    else $error("%m: functional access next to a BIST_EN edge");

endmodule
