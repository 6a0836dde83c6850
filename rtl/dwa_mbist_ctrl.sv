// Memory BIST controller. On start it takes the chosen group out of service (for the
// datapath groups by gating the camera at a frame boundary and waiting until every unit is
// idle, for the trajectory group by holding its updates), raises BIST_EN with a quiet cycle
// on each side, and runs March C- over every macro of the group at once: up w0, up r0 w1,
// up r1 w0, down r0 w1, down r1 w0, down r0. Each read is followed by a write or an empty
// cycle, so read data is compared two edges after the read. Every word is left at zero.
module dwa_mbist_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [2:0] group,
  output logic busy,
  output logic fail,
  output logic done,
  output logic [4:0] under_test,

  output logic frame_gate,
  input  logic pipe_idle,
  input  logic traj_idle,
  output logic [4:0] hold,

  output dwa_pkg::bist_req_t bist_req_line,
  output dwa_pkg::bist_req_t bist_req_cal,
  output dwa_pkg::bist_req_t bist_req_moment,
  output dwa_pkg::bist_req_t bist_req_equiv,
  output dwa_pkg::bist_req_t bist_req_traj,

  input  logic [191:0] dout_line,
  input  logic [319:0] dout_cal,
  input  logic [191:0] dout_moment,
  input  logic [15:0] dout_equiv,
  input  logic [255:0] dout_traj,
  input  logic [31:0] dout_comp
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    HOLD,
    ENTER,
    MARCH,
    TAIL,
    LEAVE
  } state_e;

  state_e state;
  logic [4:0] selected;
  logic [2:0] element;
  logic [8:0] address;
  logic second_op;
  logic [1:0] tail_count;
  logic [3:0] quiet_count;
  logic last_address;
  logic datapath_group;

  assign datapath_group = (selected[4] == 1'b0);
  assign under_test = busy ? selected : 5'd0;

  // March C- elements
  logic element_down;
  logic element_reads;
  logic element_writes;
  logic read_value;
  logic write_value;

  always_comb begin
    element_down = (element >= 3'd3);
    element_reads = (element != 3'd0);
    element_writes = (element != 3'd5);
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
  end

  // groups 0 and 1 are 256 words deep, the others 512
  assign last_address = element_down ? (address == 9'd0)
                      : (selected[1:0] != 2'b00 ? address == 9'd255 : address == 9'd511);

  dwa_pkg::bist_req_t request;
  logic check_pending;
  logic check;
  logic expect_pending;
  logic expect_ones;
  logic clear;

  assign clear = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      selected <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      tail_count <= '0;
      quiet_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      frame_gate <= 1'b0;
      hold <= '0;
      request <= '0;
      check_pending <= 1'b0;
      check <= 1'b0;
      expect_pending <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      // the expected value travels with each read through the same two stages as check
      check_pending <= request.ren;
      check <= check_pending;
      expect_pending <= read_value;
      expect_ones <= expect_pending;
      case (state)
        IDLE: begin
          if (clear) begin
            busy <= 1'b1;
            done <= 1'b0;
            selected <= 5'd1 << group;
            quiet_count <= '0;
            state <= DRAIN;
            if (group == 3'd4) begin
              hold <= 5'b10000;
            end else begin
              frame_gate <= 1'b1;
            end
          end
        end
        // Idle must hold for 16 cycles in a row, so that a transfer between two units, which
        // neither of them shows as busy for a cycle or two, is not taken for an idle pipeline.
        DRAIN: begin
          if (!(datapath_group ? pipe_idle : traj_idle)) begin
            quiet_count <= '0;
          end else if (quiet_count != 4'd15) begin
            quiet_count <= quiet_count + 4'd1;
          end else begin
            hold <= selected;
            state <= HOLD;
          end
        end
        HOLD: begin
          request.en <= 1'b1;
          state <= ENTER;
        end
        ENTER: begin
          element <= 3'd0;
          address <= 9'd0;
          second_op <= 1'b0;
          state <= MARCH;
        end
        MARCH: begin
          request.men <= 1'b1;
          request.addr <= address;
          if (element_reads && !second_op) begin
            request.ren <= 1'b1;
            request.wen <= 1'b0;
          end else begin
            request.ren <= 1'b0;
            request.wen <= element_writes;
            request.din <= {64{write_value}};
          end
          if (element_reads && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_address) begin
              if (element == 3'd5) begin
                state <= TAIL;
                tail_count <= '0;
              end else begin
                element <= element + 3'd1;
                address <= (element + 3'd1 >= 3'd3) ? (selected[1:0] != 2'b00 ? 9'd255 : 9'd511) : 9'd0;
              end
            end else begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end
          end
        end
        TAIL: begin
          request.men <= 1'b0;
          request.ren <= 1'b0;
          request.wen <= 1'b0;
          tail_count <= tail_count + 2'd1;
          if (tail_count == 2'd2) begin
            request.en <= 1'b0;
            state <= LEAVE;
          end
        end
        default: begin
          hold <= '0;
          frame_gate <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // per-group compare
  logic [4:0] group_fail;

  dwa_mbist_collar #(.WIDTH(192)) u_collar_line (
    .clk(clk),
    .rst_n(rst_n),
    .select(selected[0]),
    .clear(clear),
    .request(request),
    .check(check),
    .expect_ones(expect_ones),
    .dout(dout_line),
    .bist_req(bist_req_line),
    .fail(group_fail[0])
  );

  dwa_mbist_collar #(.WIDTH(320)) u_collar_cal (
    .clk(clk),
    .rst_n(rst_n),
    .select(selected[1]),
    .clear(clear),
    .request(request),
    .check(check),
    .expect_ones(expect_ones),
    .dout(dout_cal),
    .bist_req(bist_req_cal),
    .fail(group_fail[1])
  );

  dwa_mbist_collar #(.WIDTH(192)) u_collar_moment (
    .clk(clk),
    .rst_n(rst_n),
    .select(selected[2]),
    .clear(clear),
    .request(request),
    .check(check),
    .expect_ones(expect_ones),
    .dout(dout_moment),
    .bist_req(bist_req_moment),
    .fail(group_fail[2])
  );

  dwa_mbist_collar #(.WIDTH(16)) u_collar_equiv (
    .clk(clk),
    .rst_n(rst_n),
    .select(selected[3]),
    .clear(clear),
    .request(request),
    .check(check),
    .expect_ones(expect_ones),
    .dout(dout_equiv),
    .bist_req(bist_req_equiv),
    .fail(group_fail[3])
  );

  dwa_mbist_collar #(.WIDTH(288)) u_collar_traj (
    .clk(clk),
    .rst_n(rst_n),
    .select(selected[4]),
    .clear(clear),
    .request(request),
    .check(check),
    .expect_ones(expect_ones),
    .dout({dout_comp, dout_traj}),
    .bist_req(bist_req_traj),
    .fail(group_fail[4])
  );

  assign fail = |group_fail;

endmodule
