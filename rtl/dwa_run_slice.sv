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

  // Two entries, written and read in turn. An entry loads by the write pointer, a register, so
  // the labeler's ready moves only the read pointer and the count; in_ready and out_valid come
  // from the count.
  run_t slot [2];
  logic wr_ptr;
  logic rd_ptr;
  logic [1:0] count;
  logic push;
  logic pop;

  assign in_ready = count != 2'd2;
  assign out_valid = count != 2'd0;
  assign out_run = slot[rd_ptr];
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 1'b0;
      rd_ptr <= 1'b0;
      count <= '0;
      slot[0] <= '0;
      slot[1] <= '0;
    end else begin
      if (push) begin
        slot[wr_ptr] <= in_run;
        wr_ptr <= !wr_ptr;
      end
      if (pop) rd_ptr <= !rd_ptr;
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign idle = count == 2'd0;

endmodule
