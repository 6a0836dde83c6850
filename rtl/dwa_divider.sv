// Sequential signed divider, one quotient bit a cycle, truncating toward zero
//
// The divider works on magnitudes and restores the sign at the end. Every wide addition,
// the negations and each trial subtraction, is split over two cycles, low half first with
// its carry or borrow kept in a flop, so that no cycle holds more than a half-width adder.
// A quotient of 2^QUO_W or more comes out as the largest magnitude of the right sign, so
// the caller only has to saturate to its own width. A zero denominator counts as an
// overflow. A division takes 2 * QUO_W + 6 cycles from start to done, and the quotient
// is valid while done is high.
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

  localparam int NUM_LOW = NUM_W / 2;
  localparam int DEN_LOW = DEN_W / 2;
  localparam int QUO_LOW = (QUO_W + 1) / 2;

  typedef enum logic [2:0] {
    IDLE,
    NEGATE_LOW,
    NEGATE_HIGH,
    CHECK,
    RUN_LOW,
    RUN_HIGH,
    SIGN_LOW,
    SIGN_HIGH
  } state_e;

  state_e state;
  logic overflow;
  logic [NUM_W-1:0] num_mag;
  logic [DEN_W-1:0] den_mag;
  logic num_negative;
  logic den_negative;
  logic num_carry;
  logic den_carry;
  logic negative;
  logic [DEN_W-1:0] remainder;
  logic [QUO_W-1:0] bits;
  logic [$clog2(QUO_W+1)-1:0] count;
  logic [QUO_W:0] result;
  logic result_carry;

  // one restoring step: the borrow of the trial subtraction decides the bit
  logic [DEN_W:0] trial;
  logic [DEN_LOW:0] low_difference;
  logic [DEN_LOW-1:0] step_low;
  logic step_borrow;
  logic [DEN_W-DEN_LOW+1:0] high_difference;
  logic take;

  assign trial = {remainder, bits[QUO_W-1]};
  assign low_difference = {1'b0, trial[DEN_LOW-1:0]} - {1'b0, den_mag[DEN_LOW-1:0]};
  assign high_difference = {1'b0, trial[DEN_W:DEN_LOW]} - {2'b00, den_mag[DEN_W-1:DEN_LOW]}
                           - (DEN_W-DEN_LOW+2)'(step_borrow);
  assign take = !high_difference[DEN_W-DEN_LOW+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      overflow <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NEGATE_LOW;
          end
        end
        NEGATE_LOW: begin
          state <= NEGATE_HIGH;
        end
        NEGATE_HIGH: begin
          state <= CHECK;
        end
        CHECK: begin
          overflow <= (num_mag >> QUO_W) >= NUM_W'(den_mag);
          if ((num_mag >> QUO_W) >= NUM_W'(den_mag)) begin
            state <= SIGN_LOW;
          end else begin
            state <= RUN_LOW;
          end
        end
        RUN_LOW: begin
          state <= RUN_HIGH;
        end
        RUN_HIGH: begin
          if (count == 1) begin
            state <= SIGN_LOW;
          end else begin
            state <= RUN_LOW;
          end
        end
        SIGN_LOW: begin
          state <= SIGN_HIGH;
        end
        SIGN_HIGH: begin
          state <= IDLE;
          done <= 1'b1;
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
      num_negative <= 1'b0;
      den_negative <= 1'b0;
      num_carry <= 1'b0;
      den_carry <= 1'b0;
      negative <= 1'b0;
      remainder <= '0;
      step_low <= '0;
      step_borrow <= 1'b0;
      bits <= '0;
      count <= '0;
      result <= '0;
      result_carry <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            num_mag <= numerator;
            den_mag <= denominator;
            num_negative <= numerator[NUM_W-1];
            den_negative <= denominator[DEN_W-1];
            negative <= numerator[NUM_W-1] ^ denominator[DEN_W-1];
          end
        end
        // two's complement as invert and add one, the carry out of the low half kept
        NEGATE_LOW: begin
          if (num_negative) begin
            {num_carry, num_mag[NUM_LOW-1:0]} <= {1'b0, ~num_mag[NUM_LOW-1:0]} + 1'b1;
          end
          if (den_negative) begin
            {den_carry, den_mag[DEN_LOW-1:0]} <= {1'b0, ~den_mag[DEN_LOW-1:0]} + 1'b1;
          end
        end
        NEGATE_HIGH: begin
          if (num_negative) begin
            num_mag[NUM_W-1:NUM_LOW] <= ~num_mag[NUM_W-1:NUM_LOW] + (NUM_W-NUM_LOW)'(num_carry);
          end
          if (den_negative) begin
            den_mag[DEN_W-1:DEN_LOW] <= ~den_mag[DEN_W-1:DEN_LOW] + (DEN_W-DEN_LOW)'(den_carry);
          end
        end
        CHECK: begin
          remainder <= DEN_W'(num_mag >> QUO_W);
          bits <= num_mag[QUO_W-1:0];
          count <= ($clog2(QUO_W+1))'(QUO_W);
        end
        RUN_LOW: begin
          step_low <= low_difference[DEN_LOW-1:0];
          step_borrow <= low_difference[DEN_LOW];
        end
        RUN_HIGH: begin
          remainder <= take ? {high_difference[DEN_W-DEN_LOW-1:0], step_low} : trial[DEN_W-1:0];
          bits <= {bits[QUO_W-2:0], take};
          count <= count - 1'b1;
        end
        SIGN_LOW: begin
          if (overflow) begin
            result <= {1'b0, {QUO_W{1'b1}}};
          end else begin
            result <= {1'b0, bits};
          end
          if (negative) begin
            if (overflow) begin
              {result_carry, result[QUO_LOW-1:0]} <= {1'b0, ~{QUO_LOW{1'b1}}} + 1'b1;
            end else begin
              {result_carry, result[QUO_LOW-1:0]} <= {1'b0, ~bits[QUO_LOW-1:0]} + 1'b1;
            end
          end
        end
        SIGN_HIGH: begin
          if (negative) begin
            result[QUO_W:QUO_LOW] <= ~result[QUO_W:QUO_LOW] + (QUO_W+1-QUO_LOW)'(result_carry);
          end
        end
        default: ;
      endcase
    end
  end

  assign quotient = $signed(result);
  assign busy = state != IDLE;

endmodule
