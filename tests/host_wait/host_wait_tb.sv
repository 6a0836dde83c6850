// Host port timing: wait states over the phase between the clocks, leaving fabric reset, fit length
`timescale 1ns/1ps

module host_wait_tb;

  // core_clk's period, 8 ns unless a probe sets another
  realtime core_period = 8.0;
  initial begin
    int core_period_ps;
    if ($value$plusargs("core_period_ps=%d", core_period_ps))
      core_period = core_period_ps / 1000.0;
  end
  localparam bit [31:0] ID_VALUE = 32'h4457_4101;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire cam_ready;
  logic cam_valid = 1'b0;
  logic cam_last = 1'b0;
  logic [10:0] cam_row = '0;
  wire rec_valid;
  wire [63:0] rec_data;
  wire rec_last;
  wire wave_out_valid;
  wire [255:0] wave_out_data;
  wire [15:0] scan_out;

  cavern_dwa dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .cam_valid(cam_valid),
    .cam_ready(cam_ready),
    .cam_pixels('0),
    .cam_frame('0),
    .cam_row(cam_row),
    .cam_delay('0),
    .cam_last(cam_last),
    .wave_in_valid(1'b0),
    .wave_in_data('0),
    .wave_out_valid(wave_out_valid),
    .wave_out_data(wave_out_data),
    .rec_valid(rec_valid),
    .rec_ready(1'b1),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq)
  );

  // clocks
  always #(core_period / 2.0) core_clk = ~core_clk;

  // The fabric clock's low phase can be stretched once, which moves every later fabric edge
  // against the core edges. The sweep steps the phase this way between rounds.
  realtime fab_period = 20.0;
  realtime fab_stretch = 0.0;
  initial begin
    #3.0;
    forever begin
      #(fab_period / 2.0) fab_clk = 1'b1;
      #(fab_period / 2.0 + fab_stretch) fab_clk = 1'b0;
      fab_stretch = 0.0;
    end
  end

  // bus with a default slave: HREADY comes from the slave that owns the data phase, and the
  // default slave answers every cycle that is not this slave's
  logic owner;
  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n)
      owner <= 1'b0;
    else if (ahb_hready)
      owner <= ahb_hsel;
  end
  assign ahb_hready = owner ? ahb_hreadyout : 1'b1;

  // Outputs are sampled at the falling edge and count for the rising edge that follows
  logic bus_ready;
  logic slave_ready;
  logic slave_resp;
  logic [31:0] slave_rdata;
  always @(negedge fab_clk) begin
    bus_ready = ahb_hready;
    slave_ready = ahb_hreadyout;
    slave_resp = ahb_hresp;
    slave_rdata = ahb_hrdata;
  end

  // hreadyout low outside this slave's data phase, counted once the slave is out of reset
  bit idle_check = 1'b0;
  int idle_low = 0;
  always @(negedge fab_clk)
    if (idle_check && ahb_hreadyout !== 1'b1 && !owner)
      idle_low++;

  task automatic edge_step();
    @(posedge fab_clk);
    #1;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // transfer kinds
  typedef struct {
    string name;
    bit write;
    bit [15:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    bit error;
  } kind_t;

  kind_t kinds[$];
  initial begin
    kinds.push_back('{"register_read", 0, 16'h0000, 3'd2, 0, 0});
    kinds.push_back('{"register_write", 1, 16'h0014, 3'd2, 32'h155, 0});
    kinds.push_back('{"refused_unmapped_read", 0, 16'h0058, 3'd2, 0, 1});
    kinds.push_back('{"refused_unmapped_write", 1, 16'h3FFC, 3'd2, 0, 1});
    kinds.push_back('{"refused_command", 1, 16'h0030, 3'd2, 32'h3, 1});
    kinds.push_back('{"dark_gain_read", 0, 16'h4000 + 16'd28, 3'd2, 0, 0});
    kinds.push_back('{"dark_gain_write", 1, 16'h4000 + 16'd28, 3'd2, 32'h0100_0004, 0});
    kinds.push_back('{"dark_gain_read_bank1", 0, 16'h4000 + 16'h2000 + 16'd28, 3'd2, 0, 0});
    kinds.push_back('{"dark_gain_write_bank1", 1, 16'h4000 + 16'h2000 + 16'd28, 3'd2, 32'h0100_0004, 0});
    kinds.push_back('{"traj_read", 0, 16'h8000 + 16'd164, 3'd2, 0, 0});
    kinds.push_back('{"comp_read", 0, 16'hC000 + 16'd20, 3'd2, 0, 0});
    kinds.push_back('{"traj_write", 1, 16'h8000 + 16'd164, 3'd2, 32'h1, 0});
    kinds.push_back('{"comp_write", 1, 16'hC000 + 16'd20, 3'd2, 32'h1, 0});
    kinds.push_back('{"other_size", 0, 16'h0000, 3'd1, 0, 1});
    kinds.push_back('{"unaligned", 0, 16'h0002, 3'd2, 0, 1});
    kinds.push_back('{"refused_window", 0, 16'h8000 + 16'd164, 3'd2, 0, 1});
  end

  // The ID read used around a fabric reset
  kind_t okay_before = '{"register_read", 0, 16'h0000, 3'd2, 0, 0};

  // Transfers that can come before a measured one: every kind that ends OKAY (for one idle
  // cycle and back to back) and every kind that the core refuses (after an ERROR)
  kind_t okay_kinds[$];
  kind_t error_kinds[$];
  initial begin
    #1;
    foreach (kinds[i])
      if (!kinds[i].error)
        okay_kinds.push_back(kinds[i]);
      else if (kinds[i].name != "other_size" && kinds[i].name != "unaligned" &&
               kinds[i].name != "refused_window")
        error_kinds.push_back(kinds[i]);
  end

  task automatic drive_address(kind_t k);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = k.address;
    ahb_hwrite = k.write;
    ahb_hsize = k.size;
  endtask

  // Data phase: waits are the cycles with HREADY low before the response. The first
  // cycle of an ERROR response is not a wait.
  task automatic data_phase(kind_t k, output int waits, output bit error, output bit [31:0] data);
    waits = 0;
    error = 1'b0;
    forever begin
      edge_step();
      if (slave_ready) begin
        error = slave_resp;
        data = slave_rdata;
        return;
      end
      if (!slave_resp)
        waits++;
      if (waits > 200 + 20.0 * core_period / fab_period)
        $fatal(1, "transfer to %h never ends", k.address);
    end
  endtask

  // One measured transfer, and what comes before it:
  //   idle          the bridge has been quiet for many cycles
  //   one_idle      one IDLE cycle after an OKAY transfer
  //   okay          address phase in the last data cycle of an OKAY transfer
  //   error         address phase in the second cycle of an ERROR from the core
  // previous is the transfer before the measured one (ignored after idle cycles)
  task automatic measure(string lead, kind_t k, kind_t previous);
    int waits;
    int previous_waits;
    bit error;
    bit previous_error;
    bit [31:0] data;
    realtime taken;

    bus_idle();
    repeat (10) edge_step();
    if (k.name == "refused_window") begin
      host_write(16'h0030, 32'h1);
      repeat (10) edge_step();
    end
    if (lead != "idle") begin
      if (previous.error != (lead == "error"))
        $fatal(1, "%s cannot come before a transfer %s", previous.name, lead);
      drive_address(previous);
      edge_step();
      if (lead == "one_idle")
        bus_idle();
      else
        drive_address(k);
      ahb_hwdata = previous.wdata;
      data_phase(previous, previous_waits, previous_error, data);
      if (previous_error != previous.error)
        $error("after %s %s: previous transfer ended with the wrong response", lead, previous.name);
    end
    if (lead == "idle" || lead == "one_idle") begin
      drive_address(k);
      edge_step();
    end
    taken = $realtime - 1.0;
    bus_idle();
    ahb_hwdata = k.wdata;
    data_phase(k, waits, error, data);
    if (error != k.error)
      $error("%s after %s: %s response", k.name, lead, error ? "ERROR" : "OKAY");
    if (k.name == "register_read" && data !== ID_VALUE)
      $error("%s after %s: read %h", k.name, lead, data);
    $display("WAIT %s %s %0d %s %.3f %.3f %s", lead, k.name, waits, error ? "ERROR" : "OKAY",
             fab_period, taken - core_period * $floor(taken / core_period),
             lead == "idle" ? "-" : previous.name);
    while (dut.clear_busy === 1'b1)
      edge_step();
  endtask

  // Random traffic: transfers of random kinds and words, each after a random gap: back to back
  // (address phase in the last data cycle of the one before), one idle cycle, or ten. Each
  // transfer is reported with the gap and the transfer before it, so that what a transfer's own
  // history does to the next one is seen as well.
  function automatic kind_t random_kind();
    kind_t k;
    do k = kinds[$urandom_range(kinds.size() - 1)]; while (k.name == "refused_window");
    if (k.name.substr(0, 8) == "dark_gain")
      k.address = (k.address & 16'h6000) | 16'(4 * $urandom_range(2047));
    else if (k.name == "traj_read" || k.name == "traj_write")
      k.address = 16'h8000 | 16'(4 * $urandom_range(4095));
    else if (k.name == "comp_read" || k.name == "comp_write")
      k.address = 16'hC000 | 16'(4 * $urandom_range(511));
    return k;
  endfunction

  task automatic random_traffic(int count);
    kind_t k;
    kind_t next;
    kind_t previous;
    string lead;
    string next_lead;
    int gap;
    int waits;
    bit error;
    bit [31:0] data;
    realtime taken;

    bus_idle();
    repeat (10) edge_step();
    k = random_kind();
    lead = "idle";
    previous = okay_before;
    drive_address(k);
    edge_step();
    taken = $realtime - 1.0;
    for (int n = 0; n < count; n++) begin
      gap = $urandom_range(2);
      next = random_kind();
      if (gap == 0)
        drive_address(next);
      else
        bus_idle();
      ahb_hwdata = k.wdata;
      data_phase(k, waits, error, data);
      if (error != k.error)
        $error("random %s after %s %s: %s response", k.name, lead, previous.name, error ? "ERROR" : "OKAY");
      $display("WAIT %s %s %0d %s %.3f %.3f %s", lead, k.name, waits, error ? "ERROR" : "OKAY",
               fab_period, taken - core_period * $floor(taken / core_period),
               lead == "idle" ? "-" : previous.name);
      if (gap == 0) begin
        // an ERROR answered in the bridge itself is not one from the core
        if (!k.error)
          next_lead = "okay";
        else if (k.name == "other_size" || k.name == "unaligned")
          next_lead = "error_in_bridge";
        else
          next_lead = "error";
      end else begin
        if (gap == 2)
          repeat (9) edge_step();
        next_lead = (gap == 2) ? "idle" : k.error ? "one_idle_after_error" : "one_idle";
        drive_address(next);
        edge_step();
      end
      taken = $realtime - 1.0;
      previous = k;
      k = next;
      lead = next_lead;
    end
    bus_idle();
    ahb_hwdata = k.wdata;
    data_phase(k, waits, error, data);
  endtask

  // Leaving a fabric reset: fab_rst_n rises at an offset after a fabric edge, with the master
  // reset with it, and a read of ID has its address phase at the given edge after the rise
  // (0: no read). Reports the edge at which hreadyout rises, or the read's outcome.
  task automatic reset_case(realtime offset, int address_edge);
    int edge_count;
    int ready_edge;
    int waits;
    bit error;
    bit [31:0] data;

    idle_check = 1'b0;
    bus_idle();
    edge_step();
    fab_rst_n = 1'b0;
    repeat (5) edge_step();
    @(posedge fab_clk);
    #(offset);
    fab_rst_n = 1'b1;
    ready_edge = 0;
    edge_count = 0;
    if (address_edge == 1)
      drive_address(okay_before);
    while (edge_count < 8) begin
      edge_step();
      edge_count++;
      if (ready_edge == 0 && slave_ready)
        ready_edge = edge_count;
      if (edge_count == address_edge) begin
        bus_idle();
        data_phase(okay_before, waits, error, data);
        break;
      end
      if (edge_count + 1 == address_edge)
        drive_address(okay_before);
    end
    if (address_edge == 0)
      $display("RESET %.1f none rises_at_edge %0d", offset, ready_edge - 1);
    else
      $display("RESET %.1f %0d %s %h %0d %s", offset, address_edge, error ? "ERROR" : "OKAY", data, waits,
               (!error && data == ID_VALUE) ? "taken" : "lost");
    repeat (10) edge_step();
  endtask

  // A fabric reset in the middle of a memory window access: the reset falls at the given time
  // after the access's address phase, lasts reset_len, and gap fab_clk edges after it rises a
  // read of ID has its address phase. The core half of the bridge drops the access, while the
  // unit behind it still answers; the read of ID must end OKAY with the ID value.
  task automatic orphan_case(kind_t k, realtime offset, realtime reset_len, int gap);
    kind_t id_read;
    int waits;
    bit error;
    bit [31:0] data;

    id_read = '{"register_read", 0, 16'h0000, 3'd2, 0, 0};
    bus_idle();
    repeat (10) edge_step();
    drive_address(k);
    edge_step();
    bus_idle();
    ahb_hwdata = k.wdata;
    #(offset - 1.0);
    fab_rst_n = 1'b0;
    #(reset_len);
    fab_rst_n = 1'b1;
    repeat (gap) @(posedge fab_clk);
    #1;
    drive_address(id_read);
    edge_step();
    bus_idle();
    data_phase(id_read, waits, error, data);
    $display("ORPHAN %s %.3f %s %s %h", k.name, offset, (!error && data === ID_VALUE) ? "ok" : "wrong",
             error ? "ERROR" : "OKAY", data);
  endtask

  // camera: background rows of two-row frames, back to back
  bit camera_on = 1'b0;
  logic [6:0] beat = '0;
  always @(posedge core_clk) begin
    if (cam_valid && cam_ready) begin
      beat <= beat + 1'b1;
      cam_last <= (beat == 7'd126);
      if (beat == 7'd127) begin
        cam_row <= (cam_row == 11'd1) ? 11'd0 : 11'd1;
        cam_valid <= camera_on || cam_row == 11'd0;
      end
    end else if (!cam_valid) begin
      cam_valid <= camera_on;
    end
  end

  // fit length in core cycles
  int fit_cycles = 0;
  always @(posedge core_clk)
    if (dut.fit_busy === 1'b1)
      fit_cycles++;

  task automatic host_write(bit [15:0] address, bit [31:0] value);
    kind_t k;
    int waits;
    bit error;
    bit [31:0] data;
    k = '{"write", 1, address, 3'd2, value, 0};
    drive_address(k);
    edge_step();
    bus_idle();
    ahb_hwdata = value;
    data_phase(k, waits, error, data);
    if (error)
      $error("write of %h to %h: ERROR", value, address);
  endtask

  task automatic host_read(bit [15:0] address, output bit [31:0] data);
    kind_t k;
    int waits;
    bit error;
    k = '{"read", 0, address, 3'd2, 0, 0};
    drive_address(k);
    edge_step();
    bus_idle();
    data_phase(k, waits, error, data);
    if (error)
      $error("read of %h: ERROR", address);
  endtask

  task automatic wait_status_low(int index);
    bit [31:0] status;
    do host_read(16'h0008, status); while (status[index]);
  endtask

  task automatic run_bist(int group);
    host_write(16'h0048, 32'h100 | group);
    wait_status_low(3);
  endtask

  task automatic run_fit(string label);
    fit_cycles = 0;
    host_write(16'h0030, 32'h2);
    wait_status_low(2);
    repeat (4) edge_step();
    $display("FIT %s %0d", label, fit_cycles);
  endtask

  // A trajectory word with the sums of three frames at t = 0, 10 and 20, x = 0, 16, 32 and
  // y = 100, 110, 120 (vel 256, ang 409), so that all three divisions of the fit run in full
  function automatic logic [255:0] planted_word();
    logic [255:0] word;
    word = '0;
    word[7:0] = 8'd3;
    word[25:8] = 18'd30;
    word[53:26] = 28'd500;
    word[73:54] = 20'd48;
    word[103:74] = 30'd800;
    word[123:104] = 20'd330;
    word[153:124] = 30'd3500;
    word[183:154] = 30'd300;
    return word;
  endfunction

  task automatic plant_table();
    logic [255:0] word;
    word = planted_word();
    for (int a = 0; a < 512; a++) begin
      dut.u_traj.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = word[63:0];
      dut.u_traj.g_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = word[127:64];
      dut.u_traj.g_macro[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = word[191:128];
      dut.u_traj.g_macro[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = word[255:192];
    end
  endtask

  initial begin
    int period_count;
    int period_ps;
    int step_ps;
    int rounds;
    int sweep_rounds;
    int random_transfers;
    int random_seed;
    bit [31:0] data;
    static string situations[4] = '{"idle", "one_idle", "okay", "error"};

    if (!$value$plusargs("period_count=%d", period_count))
      period_count = 1;
    if (!$value$plusargs("phase_step_ps=%d", step_ps))
      step_ps = 100;
    if (!$value$plusargs("sweep_rounds=%d", sweep_rounds))
      sweep_rounds = 100;
    rounds = (int'(core_period * 1000) + step_ps - 1) / step_ps;

    // power-up: the resets last 100 ns, or four core_clk periods where a probe slows the clock
    #(4.0 * core_period > 100.0 ? 4.0 * core_period : 100.0);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (10) edge_step();
    idle_check = 1'b1;

    // the fabric reset probe alone: memory window reads abandoned by a fabric reset at every
    // offset in steps, each followed by a read of ID; with a sweep running, TRAJ reads meet
    // the commits' slots
    if ($test$plusargs("orphan_probe")) begin
      int reset_ps;
      int gap;
      int span_ps;
      int sweep;
      if (!$value$plusargs("orphan_reset_ps=%d", reset_ps) || !$value$plusargs("orphan_gap=%d", gap)
          || !$value$plusargs("orphan_span_ps=%d", span_ps) || !$value$plusargs("orphan_step_ps=%d", step_ps)
          || !$value$plusargs("orphan_sweep=%d", sweep) || !$value$plusargs("fab_period_ps=%d", period_ps))
        $fatal(1, "the fabric reset probe needs orphan_reset_ps, orphan_gap, orphan_span_ps, orphan_step_ps, orphan_sweep and fab_period_ps");
      fab_period = period_ps / 1000.0;
      idle_check = 1'b0;
      if (sweep != 0) begin
        for (int group = 0; group < 4; group++)
          run_bist(group);
        host_write(16'h0018, 32'd2);
        host_write(16'h0014, 32'd512);
        host_write(16'h0030, 32'h1);
        wait_status_low(6);
        host_write(16'h0004, 32'h1);
        camera_on = 1'b1;
      end
      for (int offset = 1000; offset <= span_ps; offset += step_ps) begin
        orphan_case('{"dark_gain_read_bank1", 0, 16'h4000 + 16'h2000 + 16'd28, 3'd2, 0, 0},
                    offset / 1000.0, reset_ps / 1000.0, gap);
        if (sweep != 0)
          orphan_case('{"traj_read_sweep", 0, 16'h8000 + 16'(32 * ((offset / step_ps) % 128)), 3'd2, 0, 0},
                      offset / 1000.0, reset_ps / 1000.0, gap);
      end
      if (sweep != 0) begin
        host_read(16'h004C, data);
        $display("SWEEP_FRAMES %0d", data);
      end
      $display("HOST_WAIT DONE");
      $finish;
    end

    // a run of random traffic alone, at one period and phase
    if ($value$plusargs("random_transfers=%d", random_transfers)) begin
      if (!$value$plusargs("random_seed=%d", random_seed))
        $fatal(1, "random traffic needs random_seed");
      void'($urandom(random_seed));
      if (!$value$plusargs("random_period=%d", period_ps) || !$value$plusargs("random_phase_ps=%d", step_ps))
        $fatal(1, "random traffic needs random_period and random_phase_ps");
      fab_period = period_ps / 1000.0;
      @(posedge fab_clk);
      fab_stretch = step_ps / 1000.0;
      edge_step();
      random_traffic(random_transfers);
      $display("IDLE_LOW %0d", idle_low);
      $display("HOST_WAIT DONE");
      $finish;
    end

    // wait states
    for (int p = 0; p < period_count; p++) begin
      if (!$value$plusargs($sformatf("period%0d=%%d", p), period_ps))
        $fatal(1, "period%0d is not given", p);
      fab_period = period_ps / 1000.0;
      for (int r = 0; r < rounds; r++) begin
        foreach (kinds[i]) begin
          measure("idle", kinds[i], okay_before);
          foreach (okay_kinds[j]) begin
            // a clear runs before a window refused, so that TRAJ and COMP refuse it too
            if (kinds[i].name == "refused_window" && okay_kinds[j].address >= 16'h8000)
              continue;
            measure("one_idle", kinds[i], okay_kinds[j]);
            measure("okay", kinds[i], okay_kinds[j]);
          end
          foreach (error_kinds[j])
            measure("error", kinds[i], error_kinds[j]);
        end
        @(posedge fab_clk);
        fab_stretch = step_ps / 1000.0;
        edge_step();
      end
    end
    fab_period = 20.0;

    // core in reset
    core_rst_n = 1'b0;
    repeat (6) edge_step();
    measure("idle", '{"core_in_reset", 0, 16'h0000, 3'd2, 0, 1}, okay_before);
    core_rst_n = 1'b1;
    repeat (10) edge_step();
    $display("IDLE_LOW %0d", idle_low);

    // leaving a fabric reset
    for (int tenth = 5; tenth < 200; tenth += 10)
      for (int address_edge = 0; address_edge <= 5; address_edge++)
        reset_case(tenth / 10.0, address_edge);
    idle_check = 1'b1;

    // fit of a cleared table, then of a table whose every word has a valid fit
    host_write(16'h0030, 32'h1);
    wait_status_low(6);
    run_fit("cleared");
    plant_table();
    run_fit("planted");
    host_read(16'h8000 + 16'd32 * 16'd300, data);
    $display("FIT_WORD %0d %0d", $signed(data[15:0]), $signed(data[31:16]));

    // TRAJ reads during a sweep whose frame commits keep the table busy
    for (int group = 0; group < 4; group++)
      run_bist(group);
    host_write(16'h0018, 32'd2);
    host_write(16'h0014, 32'd512);
    host_write(16'h0030, 32'h1);
    wait_status_low(6);
    host_write(16'h0004, 32'h1);
    camera_on = 1'b1;
    for (int p = 0; p < period_count; p++) begin
      void'($value$plusargs($sformatf("period%0d=%%d", p), period_ps));
      fab_period = period_ps / 1000.0;
      for (int r = 0; r < sweep_rounds; r++)
        foreach (situations[c])
          measure(situations[c], '{"traj_read_sweep", 0, 16'h8000 + 16'(32 * (r % 128)), 3'd2, 0, 0},
                  situations[c] == "error" ? error_kinds[r % error_kinds.size()]
                                           : okay_kinds[r % okay_kinds.size()]);
    end
    fab_period = 20.0;
    camera_on = 1'b0;
    host_read(16'h004C, data);
    $display("SWEEP_FRAMES %0d", data);
    $display("IDLE_LOW %0d", idle_low);
    $display("HOST_WAIT DONE");
    $finish;
  end

endmodule
