`timescale 1ns/1ps
// Scan shift through every chain of a netlist written from the layout
module scan_shift_tb;

  // CHAINS, LONGEST, LENGTH, ON_FABRIC, read_chain and macro_clock, written from the chain list
  `include "scan_chain_map.svh"

  localparam time HALF_PERIOD = 20ns;

  // shift mode at 25 MHz on both clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) fab_clk = ~fab_clk;

  cavern_dwa dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cam_valid(1'b0),
    .cam_ready(),
    .cam_pixels(160'b0),
    .cam_frame(16'b0),
    .cam_row(11'b0),
    .cam_delay(16'b0),
    .cam_last(1'b0),
    .wave_in_valid(1'b0),
    .wave_in_data(256'b0),
    .wave_out_valid(),
    .wave_out_data(),
    .rec_valid(),
    .rec_ready(1'b0),
    .rec_data(),
    .rec_last(),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hready(1'b0),
    .ahb_haddr(16'b0),
    .ahb_htrans(2'b0),
    .ahb_hsize(3'b0),
    .ahb_hburst(3'b0),
    .ahb_hprot(4'b0),
    .ahb_hwdata(32'b0),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .irq()
  );

  // pattern
  // The shift stream of a chain is cut into frames of LENGTH bits. Frame 0 is pseudo-random, from
  // an xorshift stream per chain, so a run repeats exactly for a seed on any simulator. Frame f
  // (f >= 1) gives each flop bit f-1 of its own position, so flops that trade places always differ
  // in some frame, which a random frame only does half the time. One more random frame pushes the
  // last checked frame out through scan_out.
  int unsigned seed = 1;
  int frames [CHAINS];
  bit pattern [CHAINS][];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      int length;
      length = LENGTH[chain];
      frames[chain] = 1 + $clog2(length);
      pattern[chain] = new[(frames[chain] + 1) * length];
      state = seed * 32'h9e37_79b9 + 32'(chain) * 32'h85eb_ca6b + 1;
      if (state == 0)
        state = 1;
      for (int shift = 0; shift < (frames[chain] + 1) * length; shift++) begin
        int frame;
        int position;
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        frame = shift / length;
        position = length - 1 - shift % length;
        if (frame == 0 || frame == frames[chain])
          pattern[chain][shift] = state[31];
        else
          pattern[chain][shift] = position[frame - 1];
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // results
  int flop_errors [CHAINS];
  int first_flop [CHAINS];
  logic first_flop_value [CHAINS];
  int out_errors [CHAINS];
  int first_out [CHAINS];
  int macro_pulses = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_flop[chain] = -1;
      first_out[chain] = -1;
    end
  end

  // At a frame boundary n, position i holds the bit shifted in at n-1-i. The first failing
  // position is the lowest one that fails in any frame.
  task automatic check_flops(input int chain, input int shifts);
    logic [LONGEST-1:0] q;
    read_chain(chain, q);
    for (int position = 0; position < LENGTH[chain]; position++) begin
      if (q[position] !== pattern[chain][shifts - 1 - position]) begin
        if (first_flop[chain] < 0 || position < first_flop[chain]) begin
          first_flop[chain] = position;
          first_flop_value[chain] = q[position];
        end
        flop_errors[chain]++;
      end
    end
  endtask

  // After shift n (n >= LENGTH), scan_out shows the bit shifted in at n - LENGTH.
  task automatic check_out(input int chain, input int shifts);
    if (scan_out[chain] !== pattern[chain][shifts - LENGTH[chain]]) begin
      if (out_errors[chain] == 0)
        first_out[chain] = shifts;
      out_errors[chain]++;
    end
  endtask

  // shifting
  // Scan inputs change and outputs are sampled at the falling edge, half a period from the shift.
  int core_shifts = 0;
  int fab_shifts = 0;
  bit core_done = 1'b0;
  bit fab_done = 1'b0;

  always @(posedge core_clk)
    core_shifts++;

  always @(posedge fab_clk)
    fab_shifts++;

  task automatic shift_domain(input bit fabric, input int shifts, output bit done);
    done = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (ON_FABRIC[chain] != fabric)
        continue;
      length = LENGTH[chain];
      if (shifts > 0 && shifts % length == 0 && shifts / length <= frames[chain])
        check_flops(chain, shifts);
      if (shifts >= length && shifts < pattern[chain].size())
        check_out(chain, shifts);
      if (shifts < pattern[chain].size()) begin
        scan_in[chain] = pattern[chain][shifts];
        done = 1'b0;
      end
    end
  endtask

  always @(negedge core_clk)
    shift_domain(1'b0, core_shifts, core_done);

  always @(negedge fab_clk)
    shift_domain(1'b1, fab_shifts, fab_done);

  // The SRAM clock gates must hold every macro clock low while scan_en is high.
  always @(posedge core_clk) begin
    #(HALF_PERIOD / 2);
    if (macro_clock !== '0)
      macro_pulses++;
  end

  // report
  initial begin
    int failed;
    bit pass;
    failed = 0;
    wait (core_done && fab_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = flop_errors[chain] == 0 && out_errors[chain] == 0;
      if (!pass)
        failed++;
      $display("chain %0d length %0d frames %0d %s flop_errors %0d first_flop %0d got %b scan_out_errors %0d first_scan_out %0d",
               chain, LENGTH[chain], frames[chain], pass ? "pass" : "FAIL", flop_errors[chain], first_flop[chain],
               first_flop_value[chain], out_errors[chain], first_out[chain]);
    end
    $display("sram clock pulses %0d", macro_pulses);
    $display("scan shift: %0d chains, %0d failed, seed %0d, %0d core shifts, %0d fabric shifts",
             CHAINS, failed, seed, core_shifts, fab_shifts);
    if (failed > 0 || macro_pulses > 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
