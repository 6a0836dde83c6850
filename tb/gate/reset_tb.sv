`timescale 1ns/1ps
// Reset of a netlist from an unknown state: every control output must be known once the
// synchronized resets have acted, through both resets together and each alone
module reset_tb;

  localparam time CORE_HALF = 4ns;
  localparam time FAB_HALF = 10ns;
  localparam time RESET_LENGTH = 80ns;
  // A raw reset reaches the flops at the second edge of the local clock after it falls.
  localparam int SYNC_EDGES = 2;
  localparam int CYCLES_AFTER = 400;
  localparam int CYCLES_ALONE = 300;

  // clocks
  // Rising edges come at 4 ns + 8n (core) and 10 ns + 20n (fabric), so no reset edge meets one.
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;

  // ports
  // Every input holds a known value from time 0, and only the pass-through valid moves.
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic wave_in_valid = 1'b0;
  wire [15:0] scan_out;
  wire cam_ready;
  wire wave_out_valid;
  wire [255:0] wave_out_data;
  wire rec_valid;
  wire [63:0] rec_data;
  wire rec_last;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;

  cavern_dwa dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out),
    .cam_valid(1'b0),
    .cam_ready(cam_ready),
    .cam_pixels(160'b0),
    .cam_frame(16'b0),
    .cam_row(11'b0),
    .cam_delay(16'b0),
    .cam_last(1'b0),
    .wave_in_valid(wave_in_valid),
    .wave_in_data(256'b0),
    .wave_out_valid(wave_out_valid),
    .wave_out_data(wave_out_data),
    .rec_valid(rec_valid),
    .rec_ready(1'b1),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hready(1'b1),
    .ahb_haddr(16'b0),
    .ahb_htrans(2'b00),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(32'b0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq)
  );

  // checks
  // Outputs are sampled at the falling edge of their own clock, half a period after they change.
  typedef enum int {CAM_READY, REC_VALID, REC_LAST, WAVE_OUT_VALID, AHB_HREADYOUT, AHB_HRESP, IRQ, OUTPUTS} output_t;
  string names [OUTPUTS] = '{"cam_ready", "rec_valid", "rec_last", "wave_out_valid", "ahb_hreadyout",
                             "ahb_hresp", "irq"};
  int checks [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit seen [OUTPUTS][2];
  int reports = 0;
  string phase = "both resets";

  task automatic sample(input output_t index, input logic value);
    checks[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
      if (reports < 20) begin
        $display("unknown %s at %0t (%s)", names[index], $time, phase);
        reports++;
      end
    end else begin
      seen[index][value] = 1'b1;
    end
  endtask

  int core_edges = 0;
  int fab_edges = 0;
  bit running = 1'b1;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge fab_clk)
    fab_edges++;

  // The netlist starts from X, which the outputs show until the resets act.
  always @(negedge core_clk) begin
    if (core_edges == 1)
      $display("start at %0t: cam_ready %b rec_valid %b rec_last %b wave_out_valid %b", $time, cam_ready,
               rec_valid, rec_last, wave_out_valid);
    if (running && core_edges >= SYNC_EDGES) begin
      sample(CAM_READY, cam_ready);
      sample(REC_VALID, rec_valid);
      sample(REC_LAST, rec_last);
      sample(WAVE_OUT_VALID, wave_out_valid);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges == 1)
      $display("start at %0t: ahb_hreadyout %b ahb_hresp %b irq %b", $time, ahb_hreadyout, ahb_hresp, irq);
    if (running && fab_edges >= SYNC_EDGES) begin
      sample(AHB_HREADYOUT, ahb_hreadyout);
      sample(AHB_HRESP, ahb_hresp);
      sample(IRQ, irq);
    end
  end

  // pass-through
  // The two stages have no reset: wave_out_valid follows wave_in_valid by two edges, also in reset.
  logic [1:0] wave_history = 'x;
  int pipe_errors = 0;
  int unsigned lfsr = 32'h1;

  always @(posedge core_clk)
    wave_history <= {wave_history[0], wave_in_valid};

  always @(negedge core_clk) begin
    if (running && core_edges >= 2 && wave_out_valid !== wave_history[1])
      pipe_errors++;
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    wave_in_valid = lfsr[0];
  end

  // resets
  task automatic pulse_reset(input bit core, input bit fabric);
    #(CORE_HALF / 2 + 1ns);
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fab_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  function automatic string values(input output_t index);
    if (seen[index][0] && seen[index][1])
      return "0,1";
    if (seen[index][1])
      return "1";
    if (seen[index][0])
      return "0";
    return "-";
  endfunction

  initial begin
    int total_checks;
    int total_unknown;

    $timeformat(-9, 0, " ns", 0);

    // Both resets are low from time 0 and rise after exactly the minimum length.
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("phase both resets: released at %0t", $time);
    repeat (CYCLES_AFTER) @(posedge core_clk);

    phase = "core reset alone";
    pulse_reset(1'b1, 1'b0);
    $display("phase core reset alone: released at %0t", $time);
    repeat (CYCLES_ALONE) @(posedge core_clk);

    phase = "fabric reset alone";
    pulse_reset(1'b0, 1'b1);
    $display("phase fabric reset alone: released at %0t", $time);
    repeat (CYCLES_ALONE) @(posedge core_clk);
    @(negedge core_clk);
    running = 1'b0;

    total_checks = 0;
    total_unknown = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s checks %0d unknown %0d first_unknown %0.1f values %s", names[index], checks[index],
               unknown[index], unknown[index] > 0 ? first_unknown[index] : -1.0, values(output_t'(index)));
      total_checks += checks[index];
      total_unknown += unknown[index];
    end
    $display("pipe wave_out_valid against wave_in_valid two edges earlier: %0d mismatches", pipe_errors);
    $display("reset: %0d checks, %0d unknown, %0d pass-through mismatches, core checks from edge %0d, fabric from edge %0d",
             total_checks, total_unknown, pipe_errors, SYNC_EDGES, SYNC_EDGES);
    if (total_unknown > 0 || pipe_errors > 0)
      $error("reset check failed");
    $finish;
  end

endmodule
