`timescale 1ns/1ps
// Run builder against a model of its runs and contacts, and its row cost on the bench cases
module dwa_run_builder_tb #(
  parameter int DEPTH = 6,
  parameter int RUNS = 32
);
  import dwa_pkg::*;

  localparam int LANES = 16;
  localparam int WIDTH = ROW_PIXELS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = ~clk;

  // lane side, as the last lane stage holds it
  logic lane_valid = 1'b0;
  pixel_t [LANES-1:0] lane_pixels = '0;
  logic [10:0] lane_x = '0;
  logic lane_row_last = 1'b0;
  logic lane_frame_last = 1'b0;
  logic advance;

  logic run_valid;
  logic run_ready = 1'b0;
  run_t run;
  bist_req_t bist_req = '0;
  logic bist_hold = 1'b0;
  logic [31:0] bist_dout;
  logic idle;

  dwa_run_builder #(
    .LANES(LANES),
    .DEPTH(DEPTH),
    .RUNS(RUNS)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_valid(lane_valid),
    .lane_pixels(lane_pixels),
    .lane_x(lane_x),
    .lane_row_last(lane_row_last),
    .lane_frame_last(lane_frame_last),
    .advance(advance),
    .run_valid(run_valid),
    .run_ready(run_ready),
    .run(run),
    .bist_req(bist_req),
    .bist_hold(bist_hold),
    .bist_dout(bist_dout),
    .idle(idle)
  );

  // one row of lane results
  class row_c;
    int beats;
    bit fg [];
    int w [];
    int e [];
    function new(int beats);
      this.beats = beats;
      fg = new[WIDTH];
      w = new[WIDTH];
      e = new[WIDTH];
      foreach (w[x]) begin
        w[x] = ($urandom_range(0, 19) == 0) ? (($urandom_range(0, 1) == 0) ? 1 : 1024) : $urandom_range(1, 1024);
        e[x] = $urandom_range(0, 15);
      end
    endfunction
    function int width();
      return 16 * beats;
    endfunction
    function void set(int x0, int x1);
      for (int x = x0; x <= x1; x++)
        if (x >= 0 && x < width()) fg[x] = 1'b1;
    endfunction
  endclass

  typedef struct {
    bit token;
    bit row_end;
    bit frame_last;
    int y;
    int x0;
    int x1;
    int l16;
    int r16;
    int area;
    longint sum_w;
    longint sum_wx;
    bit contact;
    int first;
    int last;
    int row;
  } item_t;

  // rows in sending order, with their frame marks and the case they belong to
  row_c rows [$];
  bit row_frame_last [$];
  string row_case [$];
  int row_runs [$];
  int rows_made;
  item_t expected [$];
  row_c prev_row;
  int frame_y;

  // runs of a row as [x0, x1] pairs
  function automatic void runs_of(row_c r, ref int x0s [$], ref int x1s [$]);
    int x;
    x0s.delete();
    x1s.delete();
    x = 0;
    while (x < r.width()) begin
      if (r.fg[x]) begin
        int start;
        start = x;
        while (x < r.width() && r.fg[x]) x++;
        x0s.push_back(start);
        x1s.push_back(x - 1);
      end else begin
        x++;
      end
    end
  endfunction

  // Expected items of a row. Contacts are the previous row's runs with a pixel in
  // [x0-1, x1+1], numbered left to right over the whole previous row.
  function automatic void model_row(row_c r, bit frame_last, string name);
    int x0s [$];
    int x1s [$];
    int px0 [$];
    int px1 [$];
    int index_at [];
    runs_of(r, x0s, x1s);
    index_at = new[WIDTH];
    foreach (index_at[x]) index_at[x] = -1;
    if (prev_row != null) begin
      runs_of(prev_row, px0, px1);
      foreach (px0[k])
        for (int x = px0[k]; x <= px1[k]; x++) index_at[x] = k;
    end
    foreach (x0s[k]) begin
      item_t it;
      it = '{default: 0};
      it.y = frame_y;
      it.row = rows_made;
      it.x0 = x0s[k];
      it.x1 = x1s[k];
      it.l16 = (it.x0 == 0) ? 0 : 16 * it.x0 + r.e[it.x0] - 8;
      it.r16 = (it.x1 == r.width() - 1) ? 16 * (it.x1 + 1) : 16 * (it.x1 + 1) + r.e[it.x1 + 1] - 8;
      it.area = it.x1 - it.x0 + 1;
      for (int x = it.x0; x <= it.x1; x++) begin
        it.sum_w += r.w[x];
        it.sum_wx += longint'(r.w[x]) * x;
      end
      it.first = -1;
      for (int x = it.x0 - 1; x <= it.x1 + 1; x++) begin
        if (x >= 0 && x < WIDTH && index_at[x] >= 0) begin
          if (it.first < 0) it.first = index_at[x];
          it.last = index_at[x];
        end
      end
      it.contact = it.first >= 0;
      it.row_end = (k == x0s.size() - 1);
      it.frame_last = frame_last && it.row_end;
      expected.push_back(it);
    end
    if (x0s.size() == 0) begin
      item_t it;
      it = '{default: 0};
      it.token = 1'b1;
      it.row_end = 1'b1;
      it.frame_last = frame_last;
      it.y = frame_y;
      it.row = rows_made;
      expected.push_back(it);
    end
    rows.push_back(r);
    row_frame_last.push_back(frame_last);
    row_case.push_back(name);
    row_runs.push_back(x0s.size());
    rows_made++;
    prev_row = frame_last ? null : r;
    frame_y = frame_last ? 0 : frame_y + 1;
  endfunction

  // random rows
  function automatic row_c random_row(int style, bit short_row);
    row_c r;
    int beats;
    beats = !short_row ? 128 : ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : $urandom_range(1, 127);
    r = new(beats);
    case (style)
      0: begin
        int density;
        density = $urandom_range(0, 100);
        for (int x = 0; x < r.width(); x++) r.fg[x] = $urandom_range(0, 99) < density;
      end
      1: begin
        int x;
        x = $urandom_range(0, 4);
        while (x < r.width()) begin
          int len;
          len = $urandom_range(1, 3);
          r.set(x, x + len - 1);
          x += len + $urandom_range(1, 4);
        end
      end
      2: begin
        int x;
        x = $urandom_range(0, 40);
        while (x < r.width()) begin
          int len;
          len = $urandom_range(10, 300);
          r.set(x, x + len - 1);
          x += len + $urandom_range(1, 40);
        end
      end
      3: for (int k = 0; k < beats; k++)
        if ($urandom_range(0, 3) != 0) r.set(16 * k + $urandom_range(12, 15), 16 * k + $urandom_range(16, 19));
      4: for (int k = 0; k < beats; k++) begin
        if ($urandom_range(0, 2) != 0) r.set(16 * k + 15, 16 * k + 15);
        if ($urandom_range(0, 3) == 0) r.set(16 * k, 16 * k);
      end
      5: ;
      6: r.set(0, r.width() - 1);
      7: for (int x = $urandom_range(0, 1); x < r.width(); x += 2) r.fg[x] = 1'b1;
      default: begin
        int x;
        x = 0;
        while (x < r.width()) begin
          int len;
          len = $urandom_range(1, 40);
          if ($urandom_range(0, 1)) r.set(x, x + len - 1);
          x += len;
        end
      end
    endcase
    return r;
  endfunction

  function automatic void random_frame(string name);
    int height;
    int style;
    height = ($urandom_range(0, 5) == 0) ? 1 : $urandom_range(2, 10);
    style = $urandom_range(0, 8);
    for (int y = 0; y < height; y++) begin
      if ($urandom_range(0, 2) == 0) style = $urandom_range(0, 8);
      model_row(random_row(style, $urandom_range(0, 4) == 0), y == height - 1, name);
    end
  endfunction

  // bench row cost cases
  function automatic void streak_frame(int height, int place, string name);
    for (int y = 0; y < height; y++) begin
      row_c r;
      r = new(128);
      for (int k = 0; k < 128; k++) r.set(16 * k + place, 16 * k + place);
      model_row(r, y == height - 1, name);
    end
  endfunction

  function automatic void edges_frame(int height, string name);
    for (int y = 0; y < height; y++) begin
      row_c r;
      r = new(128);
      for (int k = 0; k < 127; k++) r.set(16 * k + 14, 16 * k + 17);
      model_row(r, y == height - 1, name);
    end
  endfunction

  function automatic void closures_frame(int height, string name);
    for (int y = 0; y < height; y++) begin
      row_c r;
      r = new(128);
      for (int slot = 0; slot < 160; slot++)
        if ((y + slot) % 5 != 4) r.set(12 * slot + 4, 12 * slot + 4);
      model_row(r, y == height - 1, name);
    end
  endfunction

  // rows in threes: one run a beat, two runs a beat, one run a beat
  function automatic void stray_frame(int height, string name);
    for (int y = 0; y < height; y++) begin
      row_c r;
      r = new(128);
      for (int k = 0; k < 128; k++)
        case (y % 3)
          0: r.set(16 * k + 1, 16 * k + 9);
          1: begin
            r.set(16 * k + 1, 16 * k + 1);
            r.set(16 * k + 6, 16 * k + 8);
          end
          default: r.set(16 * k + 7, 16 * k + 9);
        endcase
      model_row(r, y == height - 1, name);
    end
  endfunction

  // runs across beat edges, each ending in a folded part, and a dot in every other beat
  function automatic void edges_dots_frame(int height, string name);
    for (int y = 0; y < height; y++) begin
      row_c r;
      r = new(128);
      for (int k = 0; k < 127; k++) r.set(16 * k + 14, 16 * k + 17);
      for (int k = 0; k < 128; k += 2) r.set(16 * k + 8, 16 * k + 8);
      model_row(r, y == height - 1, name);
    end
  endfunction

  // Rows of more than 128 runs followed by as many fewer, in fours: two dense rows with extra
  // runs in a cluster of beats, then two sparse rows. The run queue must carry up to twice the
  // extra runs across the row ends, so that the lanes never wait.
  function automatic void carry_frame(int height, int extra, string name);
    for (int y = 0; y < height; y++) begin
      row_c r;
      int cluster;
      r = new(128);
      cluster = (y % 2 == 0) ? 20 : 90;
      for (int k = 0; k < 128; k++) begin
        if (y % 4 < 2) begin
          r.set(16 * k + 2, 16 * k + 4);
          if (k >= cluster && k < cluster + extra) r.set(16 * k + 9, 16 * k + 11);
        end else if (!(k % 4 == 3 && k / 4 < extra)) begin
          r.set(16 * k + 2, 16 * k + 4);
        end
      end
      model_row(r, y == height - 1, name);
    end
  endfunction

  function automatic void bar_frame(int height, string name);
    for (int y = 0; y < height; y++) begin
      row_c r;
      r = new(128);
      r.set(0, WIDTH - 1);
      model_row(r, y == height - 1, name);
    end
  endfunction

  // Lane driver. The last lane stage loads when advance is high, a bubble or the next beat. Its
  // own random numbers are seeded during reset, so that the bubbles and stalls follow the seed.
  int seed;
  int bubble_percent;
  int ready_percent;
  int load_row;
  int load_beat;
  int shown_row;
  longint cycle;
  longint row_start [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      void'($urandom(seed + 1));
    end else begin
      if (lane_valid && advance && lane_x == '0) row_start[shown_row] = cycle;
      if (advance) begin
        if (load_row < rows.size() && $urandom_range(0, 99) >= bubble_percent) begin
          row_c r;
          r = rows[load_row];
          lane_valid <= 1'b1;
          lane_x <= 11'(16 * load_beat);
          lane_row_last <= load_beat == r.beats - 1;
          lane_frame_last <= load_beat == r.beats - 1 && row_frame_last[load_row];
          for (int i = 0; i < LANES; i++) begin
            lane_pixels[i].fg <= r.fg[16 * load_beat + i];
            lane_pixels[i].w <= 11'(r.w[16 * load_beat + i]);
            lane_pixels[i].e <= 4'(r.e[16 * load_beat + i]);
          end
          shown_row = load_row;
          load_beat++;
          if (load_beat == r.beats) begin
            load_beat = 0;
            load_row++;
          end
        end else begin
          lane_valid <= 1'b0;
          lane_pixels <= {LANES{16'hxxxx}};
        end
      end
      run_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // output check
  int errors;
  int items_seen;
  int runs_seen;
  int tokens_seen;
  int late_tokens;
  int late_in_cases;
  bit token_due;
  item_t due_run;

  function automatic string show(item_t it);
    return $sformatf("tok %0d end %0d fl %0d y %0d x %0d..%0d l16 %0d r16 %0d area %0d w %0d wx %0d c %0d %0d..%0d",
                     it.token, it.row_end, it.frame_last, it.y, it.x0, it.x1, it.l16, it.r16, it.area,
                     it.sum_w, it.sum_wx, it.contact, it.first, it.last);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endfunction

  always @(posedge clk) begin
    if (rst_n && run_valid && run_ready) begin
      item_t got;
      got.token = run.token;
      got.row_end = run.row_last;
      got.frame_last = run.frame_last;
      got.y = run.y;
      got.x0 = run.x0;
      got.x1 = run.x1;
      got.l16 = run.l16;
      got.r16 = run.r16;
      got.area = run.area;
      got.sum_w = run.sum_w;
      got.sum_wx = run.sum_wx;
      got.contact = run.contact;
      got.first = run.first;
      got.last = run.last;
      items_seen++;
      if (got.token) tokens_seen++;
      else runs_seen++;
      if (token_due) begin
        // the row end of a row whose last run left without it
        token_due = 1'b0;
        if (!got.token || !got.row_end || got.frame_last != due_run.frame_last || got.y != due_run.y)
          fail($sformatf("row end after the last run: got %s, expected a token for %s", show(got), show(due_run)));
        late_tokens++;
        if (!(row_case[due_run.row] inside {"random", "row_ends", "dense_tails", "random_full"})) late_in_cases++;
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected item %s", show(got)));
      end else begin
        item_t want;
        bit same;
        want = expected.pop_front();
        same = got.token == want.token && got.y == want.y;
        if (!want.token) begin
          same &= got.x0 == want.x0 && got.x1 == want.x1 && got.l16 == want.l16 && got.r16 == want.r16
                  && got.area == want.area && got.sum_w == want.sum_w && got.sum_wx == want.sum_wx
                  && got.contact == want.contact;
          if (want.contact) same &= got.first == want.first && got.last == want.last;
        end
        if (want.row_end && !want.token && !got.row_end) begin
          same &= !got.frame_last;
          token_due = 1'b1;
          due_run = want;
        end else begin
          same &= got.row_end == want.row_end && got.frame_last == want.frame_last;
        end
        if (!same) fail($sformatf("item %0d: got %s, expected %s", items_seen, show(got), show(want)));
      end
    end
  end

  // how often the row-end and queue corners were taken
  int ride_queued;
  int ride_head;
  int ride_flight [2];
  int ride_pair [2];
  int ride_held [2];
  int ride_queue;
  int ride_out;
  int fold_full_cycles;
  int short_reads;
  int full_cycles;
  int pair_cycles;
  int runs_peak;

  always @(posedge clk) begin
    if (rst_n) begin
      ride_queued += int'(u_dut.ride_slot);
      ride_head += int'(u_dut.ride_head_now);
      ride_flight[0] += int'(u_dut.mark_x2);
      ride_flight[1] += int'(u_dut.mark_x3);
      ride_pair[0] += int'(u_dut.mark_x2 & u_dut.x2_second);
      ride_pair[1] += int'(u_dut.mark_x3 & u_dut.x3_second);
      ride_held[0] += int'(u_dut.mark_x2 & !u_dut.x2_move);
      ride_held[1] += int'(u_dut.mark_x3 & !u_dut.x3_move);
      ride_queue += int'(u_dut.mark_queue);
      ride_out += int'(u_dut.mark_out);
      pair_cycles += int'(u_dut.x1_fire & u_dut.second_item);
      if (int'(u_dut.run_fill) > runs_peak) runs_peak = u_dut.run_fill;
      fold_full_cycles += int'(u_dut.fold_fill == 2'd2);
      short_reads += int'(u_dut.read_stall);
      full_cycles += int'(!u_dut.in_move);
    end
  end

  a_quiet_macro: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !bist_hold || (!u_dut.u_prev.rd_en && !u_dut.u_prev.wr_en));

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = (load_row == rows.size() && idle && !lane_valid) ? quiet + 1 : 0;
    end
  endtask

  // Cycles a row over a case's rows from its fifth on, against max(128, runs) for each row, or
  // against 128 for rows whose excess the run queue carries. The bench's own cases must also take
  // no more than that in any single row.
  function automatic void row_cost(string name, bit each_row, bit carried, ref int misses);
    int first;
    int last;
    longint span;
    longint bound;
    int worst;
    first = -1;
    foreach (row_case[g]) begin
      if (row_case[g] == name) begin
        if (first < 0) first = g;
        last = g;
      end
    end
    first += 4;
    worst = 0;
    bound = 0;
    for (int g = first; g < last; g++) begin
      int cost;
      int row_bound;
      cost = int'(row_start[g + 1] - row_start[g]);
      row_bound = (carried || row_runs[g] < 128) ? 128 : row_runs[g];
      if (cost - row_bound > worst) worst = cost - row_bound;
      bound += row_bound;
    end
    span = row_start[last] - row_start[first];
    $display("FIGURE row_cost %s rows %0d cycles %0.2f bound %0.2f", name, last - first,
             real'(span) / (last - first), real'(bound) / (last - first));
    if (span > bound || (each_row && worst > 0)) begin
      misses++;
      $display("MISS %s: %0d cycles against %0d, worst row %0d over its bound", name, span, bound, worst);
    end
  endfunction

  // BIST access between frames: the functional ports stay quiet and the read data shows
  task automatic bist_check();
    logic [31:0] pattern;
    pattern = $urandom();
    bist_hold <= 1'b1;
    repeat (3) @(posedge clk);
    bist_req.en <= 1'b1;
    @(posedge clk);
    bist_req <= '{en: 1'b1, men: 1'b1, wen: 1'b1, ren: 1'b0, addr: 9'd37, din: {32'd0, pattern}};
    @(posedge clk);
    bist_req <= '{en: 1'b1, men: 1'b1, wen: 1'b0, ren: 1'b1, addr: 9'd37, din: '0};
    @(posedge clk);
    bist_req <= '{en: 1'b1, men: 1'b0, wen: 1'b0, ren: 1'b0, addr: '0, din: '0};
    @(posedge clk);
    if (bist_dout !== pattern) fail($sformatf("BIST read %h, wrote %h", bist_dout, pattern));
    bist_req <= '{en: 1'b1, men: 1'b1, wen: 1'b1, ren: 1'b0, addr: 9'd37, din: '0};
    @(posedge clk);
    bist_req <= '0;
    repeat (2) @(posedge clk);
    bist_hold <= 1'b0;
    @(posedge clk);
  endtask

  initial begin
    int misses;
    int random_frames;
    string names [$];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("frames=%d", random_frames)) random_frames = 60;
    $display("run builder testbench, seed %0d, DEPTH %0d, RUNS %0d", seed, DEPTH, RUNS);
    rows_made = 0;
    frame_y = 0;
    prev_row = null;
    bubble_percent = 0;
    ready_percent = 100;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // random frames, with bubbles and back-pressure that change from frame to frame
    for (int f = 0; f < random_frames; f++) begin
      bubble_percent = (f % 3 == 0) ? 0 : $urandom_range(0, 60);
      ready_percent = (f % 4 == 0) ? 100 : $urandom_range(5, 95);
      random_frame("random");
      drain();
      if (!idle) fail("not idle after a frame");
      if (f == random_frames / 2) bist_check();
    end
    // Rows of two or three beats whose one or two runs end in the first beat, with bubbles and
    // stalls, so that the row end reaches the last run when it is queued, in X2, in X3, in the
    // run queue or gone
    for (int f = 0; f < 80; f++) begin
      bubble_percent = $urandom_range(20, 70);
      ready_percent = $urandom_range(20, 90);
      for (int y = 0; y < 8; y++) begin
        row_c r;
        r = new($urandom_range(2, 3));
        if ($urandom_range(0, 1)) begin
          r.set($urandom_range(0, 6), $urandom_range(7, 14));
        end else begin
          r.set($urandom_range(0, 2), $urandom_range(3, 5));
          r.set($urandom_range(7, 9), $urandom_range(10, 14));
        end
        model_row(r, y == 7, "row_ends");
      end
      drain();
    end

    // Rows whose runs all lie in their first beats, with slow back-pressure, so that the row end
    // also reaches the last run while X2 or X3 waits for room in the run queue
    for (int f = 0; f < 60; f++) begin
      bubble_percent = $urandom_range(0, 50);
      ready_percent = $urandom_range(5, 40);
      for (int y = 0; y < 4; y++) begin
        row_c r;
        int dense;
        r = new($urandom_range(20, 48));
        dense = $urandom_range(4, 16);
        for (int k = 0; k < dense; k++) begin
          r.set(16 * k, 16 * k + 1);
          r.set(16 * k + 5, 16 * k + $urandom_range(5, 7));
          if ($urandom_range(0, 1)) r.set(16 * k + 10, 16 * k + 11);
        end
        model_row(r, y == 3, "dense_tails");
      end
      drain();
    end

    $display("random: %0d rows, %0d runs, %0d tokens, %0d of them after a row's last run",
             rows_made, runs_seen, tokens_seen, late_tokens);

    // row cost cases at full rate, one frame each, checked against the model as well
    bubble_percent = 0;
    ready_percent = 100;
    for (int place = 0; place < 16; place++) begin
      names.push_back($sformatf("streaks_p%02d", place));
      streak_frame(16, place, names[$]);
    end
    names.push_back("edges");
    edges_frame(16, names[$]);
    names.push_back("closures");
    closures_frame(24, names[$]);
    names.push_back("bar");
    bar_frame(16, names[$]);
    stray_frame(18, "stray");
    for (int f = 0; f < 6; f++)
      for (int y = 0; y < 12; y++) model_row(random_row($urandom_range(0, 8), 1'b0), y == 11, "random_full");
    edges_dots_frame(16, "edges_dots");
    carry_frame(16, 15, "carry");
    drain();

    misses = 0;
    foreach (names[k]) row_cost(names[k], 1'b1, 1'b0, misses);
    row_cost("stray", 1'b0, 1'b0, misses);
    row_cost("edges_dots", 1'b0, 1'b0, misses);
    row_cost("random_full", 1'b0, 1'b0, misses);
    row_cost("carry", 1'b1, 1'b1, misses);

    // a row end sent alone after the row's last run costs the labeler a cycle
    if (late_in_cases != 0) begin
      misses++;
      $display("MISS %0d row ends left alone after their row's last run in the bench's cases", late_in_cases);
    end
    if (expected.size() != 0 || token_due) fail($sformatf("%0d items never came", expected.size()));
    $display("row ends on a queued entry %0d (on the head as it leaves %0d), on an item in X2 %0d (with two items %0d, held there %0d), in X3 %0d (%0d, %0d), in the run queue %0d, as it leaves the run queue %0d",
             ride_queued, ride_head, ride_flight[0], ride_pair[0], ride_held[0], ride_flight[1], ride_pair[1], ride_held[1],
             ride_queue, ride_out);
    $display("short-row reads %0d; cycles with the input held %0d, with the fold queue full %0d, with two runs extracted %0d; run queue entries used at most %0d",
             short_reads, full_cycles, fold_full_cycles, pair_cycles, runs_peak);
    $display("%0d rows, %0d items checked (%0d runs, %0d tokens, %0d tokens after a last run), DEPTH %0d, RUNS %0d",
             rows_made, items_seen, runs_seen, tokens_seen, late_tokens, DEPTH, RUNS);
    if (errors == 0 && misses == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d item errors, %0d row cost misses", errors, misses);
      $error("run builder unit test failed");
    end
    $finish;
  end

endmodule
