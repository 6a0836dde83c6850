// BIST request and read-data compare for one memory group
module dwa_mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic select,
  input  logic clear,
  input  dwa_pkg::bist_req_t request,
  input  logic check,
  input  logic expect_ones,
  input  logic [WIDTH-1:0] dout,
  output dwa_pkg::bist_req_t bist_req,
  output logic fail
);

  always_comb begin
    bist_req = request;
    bist_req.en = request.en & select;
    bist_req.men = request.men & select;
    bist_req.wen = request.wen & select;
    bist_req.ren = request.ren & select;
  end

  // Check comes two edges after the read, so the path from the macro pins here is a two-cycle path.
  // The constraints rely on the read data standing still over the second cycle.
  a_two_cycle_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (check && select) |-> $stable(dout));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check && select && (dout != {WIDTH{expect_ones}})) begin
      fail <= 1'b1;
    end
  end

endmodule
