// Register slice on the run stream, valid and ready both registered
module dwa_run_slice (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  dwa_pkg::run_t in_run,

  output logic out_valid,
  input  logic out_ready,
  output dwa_pkg::run_t out_run,

  output logic idle
);

  import dwa_pkg::*;

  logic skid_valid;
  run_t skid_run;

  // The skid entry takes the run accepted while the output stalls, so in_ready
  // comes from a flop and the labeler's ready only loads the output register.
  assign in_ready = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_run <= '0;
      skid_valid <= 1'b0;
      skid_run <= '0;
    end else if (!out_valid || out_ready) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_run <= skid_run;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        if (in_valid) begin
          out_run <= in_run;
        end
      end
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
      skid_run <= in_run;
    end
  end

  assign idle = ~out_valid & ~skid_valid;

endmodule
