// One register stage of the pass-through bus; the top places one at each end
module dwa_wave_pipe (
  input  logic clk,
  input  logic in_valid,
  input  logic [255:0] in_data,
  output logic out_valid,
  output logic [255:0] out_data
);

  // No reset, so the head driver keeps its words through a core reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
