// Sequential signed divider, one quotient bit a cycle, truncating toward zero
//
// The divider works on magnitudes and restores the sign at the end. A quotient of
// 2^QUO_W or more comes out as the largest magnitude of the right sign, so the caller
// only has to saturate to its own width. A zero denominator counts as an overflow.
// A division takes QUO_W + 4 cycles from start to done.
module dwa_divider #(
  parameter int NUM_W = 48,
  parameter int DEN_W = 40,
  parameter int QUO_W = 25
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic signed [NUM_W-1:0] numerator,
  input  logic signed [DEN_W-1:0] denominator,
  output logic                    busy,
  output logic                    done,
  output logic signed [QUO_W:0]   quotient
);

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    CHECK,
    RUN,
    FINISH
  } state_e;

  state_e state;
  logic overflow;
  logic [NUM_W-1:0] num_mag;
  logic [DEN_W-1:0] den_mag;
  logic negative;
  logic [DEN_W-1:0] remainder;
  logic [QUO_W-1:0] bits;
  logic [$clog2(QUO_W+1)-1:0] count;

  // one restoring step
  logic [DEN_W:0] trial;
  logic take;

  assign trial = {remainder, bits[QUO_W-1]};
  assign take = trial >= {1'b0, den_mag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      overflow <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          state <= CHECK;
        end
        CHECK: begin
          overflow <= (num_mag >> QUO_W) >= NUM_W'(den_mag);
          if ((num_mag >> QUO_W) >= NUM_W'(den_mag)) begin
            state <= FINISH;
          end else begin
            state <= RUN;
          end
        end
        RUN: begin
          if (count == 1) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
          if (overflow) begin
            quotient <= negative ? -$signed({1'b0, {QUO_W{1'b1}}}) : $signed({1'b0, {QUO_W{1'b1}}});
          end else begin
            quotient <= negative ? -$signed({1'b0, bits}) : $signed({1'b0, bits});
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // operand and iteration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      num_mag <= '0;
      den_mag <= '0;
      negative <= 1'b0;
      remainder <= '0;
      bits <= '0;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            num_mag <= numerator;
            den_mag <= denominator;
            negative <= numerator[NUM_W-1] ^ denominator[DEN_W-1];
          end
        end
        MAGNITUDE: begin
          if (num_mag[NUM_W-1]) begin
            num_mag <= -num_mag;
          end
          if (den_mag[DEN_W-1]) begin
            den_mag <= -den_mag;
          end
        end
        CHECK: begin
          remainder <= DEN_W'(num_mag >> QUO_W);
          bits <= num_mag[QUO_W-1:0];
          count <= ($clog2(QUO_W+1))'(QUO_W);
        end
        RUN: begin
          remainder <= take ? DEN_W'(trial - {1'b0, den_mag}) : trial[DEN_W-1:0];
          bits <= {bits[QUO_W-2:0], take};
          count <= count - 1'b1;
        end
        default: ;
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
