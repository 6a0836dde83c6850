// Reset synchronizer: both edges of the reset follow a clock edge
module dwa_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic stable;

  // No asynchronous reset here on purpose. Assertion is synchronized too, so a port never
  // drops its handshake between clock edges while its partner may be sampling it.
  always_ff @(posedge clk) begin
    meta <= rst_n_raw;
    stable <= meta;
  end

  assign rst_n = test_mode ? rst_n_raw : stable;

endmodule
