// Skid buffer from the drop assigner to the rec_* port
module dwa_record_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        rec_last
);

  logic skid_valid;
  logic [63:0] skid_data;
  logic skid_last;

  assign in_ready = !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
      rec_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      if (!rec_valid || rec_ready) begin
        // output register free: take the skid entry first
        if (skid_valid) begin
          rec_valid <= 1'b1;
          rec_data <= skid_data;
          rec_last <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          rec_valid <= in_valid;
          if (in_valid) begin
            rec_data <= in_data;
            rec_last <= in_last;
          end
        end
      end else if (in_valid && in_ready) begin
        skid_valid <= 1'b1;
        skid_data <= in_data;
        skid_last <= in_last;
      end
    end
  end

endmodule
