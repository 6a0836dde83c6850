// Labeler and moment store on random frames: runs and their contacts come from the
// testbench, closed blobs are checked against a union-find of the same runs.
module dwa_labeler_tb;
  import dwa_pkg::*;

  localparam int WIDTH = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = ~clk;

  logic run_valid;
  logic run_ready;
  run_t run;
  logic mom_valid;
  logic mom_ready;
  mom_cmd_t mom;
  logic close_valid;
  logic close_ready;
  close_t close;
  logic free_valid;
  logic [LABEL_BITS-1:0] free_label;
  logic blob_valid;
  logic blob_ready;
  blob_t blob;
  logic label_idle;
  logic moment_idle;
  bist_req_t bist_off;

  assign bist_off = '0;

  dwa_labeler u_label (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .run_valid(run_valid), .run_ready(run_ready), .run(run),
    .mom_valid(mom_valid), .mom_ready(mom_ready), .mom(mom),
    .close_valid(close_valid), .close_ready(close_ready), .close(close),
    .free_valid(free_valid), .free_label(free_label),
    .bist_req_lb(bist_off), .bist_req_eq(bist_off), .bist_hold(1'b0),
    .idle(label_idle), .bist_dout_lb(), .bist_dout_eq()
  );

  dwa_moment_acc u_moment (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .cmd_valid(mom_valid), .cmd_ready(mom_ready), .cmd(mom),
    .close_valid(close_valid), .close_ready(close_ready), .close(close),
    .blob_valid(blob_valid), .blob_ready(blob_ready), .blob(blob),
    .bist_req(bist_off), .bist_hold(1'b0), .idle(moment_idle), .bist_dout()
  );

  // assigner stand-in: one blob every four cycles, the label freed as it is taken
  int phase;
  always_ff @(posedge clk) phase <= (phase + 1) % 4;
  assign blob_ready = phase == 0;
  assign free_valid = blob_valid && blob_ready && !blob.frame_end;
  assign free_label = blob.label;

  typedef struct {
    int area;
    longint sum_wx;
    int ymin;
    int ymax;
    bit last_row;
  } summary_t;

  summary_t got [$];
  summary_t expected [$][$];
  int frames_seen;
  int blobs_seen;
  int errors;

  function automatic string show(summary_t b);
    return $sformatf("area %0d wx %0d y %0d..%0d last %0d", b.area, b.sum_wx, b.ymin, b.ymax, b.last_row);
  endfunction

  task automatic compare_frame();
    summary_t want [$];
    want = expected.pop_front();
    if (want.size() != got.size()) begin
      $display("FAIL frame %0d: %0d blobs, expected %0d", frames_seen, got.size(), want.size());
      errors++;
    end
    foreach (want[i]) begin
      int hit;
      hit = -1;
      foreach (got[j]) if (hit < 0 && got[j] == want[i]) hit = j;
      if (hit < 0) begin
        $display("FAIL frame %0d: missing %s", frames_seen, show(want[i]));
        errors++;
      end else begin
        got.delete(hit);
        blobs_seen++;
      end
    end
    foreach (got[j]) begin
      $display("FAIL frame %0d: unexpected %s", frames_seen, show(got[j]));
      errors++;
    end
    got.delete();
    frames_seen++;
  endtask

  always @(posedge clk) begin
    if (rst_n && blob_valid && blob_ready) begin
      if (blob.frame_end) compare_frame();
      else got.push_back('{blob.record.area, longint'(blob.record.sum_wx), blob.record.ymin, blob.record.ymax, blob.last_row});
    end
  end

  // run stream
  run_t items [$];
  int cycles_busy;

  task automatic make_frame(int height, int density, int style);
    bit pixel [][];
    int run_x0 [$][$];
    int run_x1 [$][$];
    int parent [$];
    int base [$];
    summary_t blobs [int];
    summary_t list [$];
    pixel = new[height];
    foreach (pixel[y]) begin
      pixel[y] = new[WIDTH];
      foreach (pixel[y][x]) begin
        case (style)
          0: pixel[y][x] = ($urandom % 100) < density;
          1: pixel[y][x] = (x % 4 == 1) || (y % 6 == 5 && (x / 32) % 2 == 0);
          2: pixel[y][x] = (x % 3 != 2) && ((x / 3 + y) % 7 != 0);
          // 128 one-pixel blobs in every row, all open at the frame's last row
          4: pixel[y][x] = (x % 2 == 0);
          // one short run in the first row and none after it
          5: pixel[y][x] = (y == 0) && (x >= 10) && (x < 14);
          default: pixel[y][x] = ((x / 8 + y / 5) % 3 == 0) || (($urandom % 100) < density);
        endcase
      end
    end
    for (int y = 0; y < height; y++) begin
      int x0 [$];
      int x1 [$];
      for (int x = 0; x < WIDTH; x++) begin
        if (pixel[y][x] && (x == 0 || !pixel[y][x-1])) x0.push_back(x);
        if (pixel[y][x] && (x == WIDTH - 1 || !pixel[y][x+1])) x1.push_back(x);
      end
      run_x0.push_back(x0);
      run_x1.push_back(x1);
      base.push_back(parent.size());
      foreach (x0[i]) parent.push_back(parent.size());
    end
    // union-find and items
    for (int y = 0; y < height; y++) begin
      for (int i = 0; i < run_x0[y].size(); i++) begin
        run_t r;
        int first;
        int last;
        first = -1;
        last = -1;
        if (y > 0)
          foreach (run_x0[y-1][k])
            if (run_x1[y-1][k] >= run_x0[y][i] - 1 && run_x0[y-1][k] <= run_x1[y][i] + 1) begin
              if (first < 0) first = k;
              last = k;
              begin
                int a;
                int b;
                a = base[y] + i;
                b = base[y-1] + k;
                while (parent[a] != a) a = parent[a];
                while (parent[b] != b) b = parent[b];
                if (a != b) parent[a] = b;
              end
            end
        r = '0;
        r.row_last = (i == run_x0[y].size() - 1);
        r.frame_last = (y == height - 1);
        r.y = Y_BITS'(y);
        r.x0 = X_BITS'(run_x0[y][i]);
        r.x1 = X_BITS'(run_x1[y][i]);
        r.l16 = EDGE_BITS'(16 * run_x0[y][i]);
        r.r16 = EDGE_BITS'(16 * (run_x1[y][i] + 1));
        r.area = RUN_AREA_BITS'(run_x1[y][i] - run_x0[y][i] + 1);
        r.sum_w = RUN_SUM_W_BITS'(run_x1[y][i] - run_x0[y][i] + 1);
        r.sum_wx = '0;
        for (int x = run_x0[y][i]; x <= run_x1[y][i]; x++) r.sum_wx += RUN_SUM_WX_BITS'(x);
        r.contact = first >= 0;
        r.first = RUN_INDEX_BITS'(first < 0 ? 0 : first);
        r.last = RUN_INDEX_BITS'(last < 0 ? 0 : last);
        items.push_back(r);
      end
      if (run_x0[y].size() == 0) begin
        run_t r;
        r = '0;
        r.token = 1'b1;
        r.row_last = 1'b1;
        r.frame_last = (y == height - 1);
        r.y = Y_BITS'(y);
        items.push_back(r);
      end
    end
    for (int y = 0; y < height; y++)
      foreach (run_x0[y][i]) begin
        int a;
        int area;
        longint wx;
        a = base[y] + i;
        while (parent[a] != a) a = parent[a];
        area = run_x1[y][i] - run_x0[y][i] + 1;
        wx = 0;
        for (int x = run_x0[y][i]; x <= run_x1[y][i]; x++) wx += x;
        if (!blobs.exists(a)) blobs[a] = '{0, 0, y, y, 0};
        blobs[a].area += area;
        blobs[a].sum_wx += wx;
        if (y > blobs[a].ymax) blobs[a].ymax = y;
        if (y == height - 1) blobs[a].last_row = 1;
      end
    foreach (blobs[a]) list.push_back(blobs[a]);
    expected.push_back(list);
  endtask

  int gap;

  initial begin
    int seed;
    int frames;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    frames = 0;
    make_frame(8, 30, 0);
    make_frame(24, 50, 0);
    make_frame(16, 0, 1);
    make_frame(16, 0, 2);
    make_frame(12, 10, 3);
    make_frame(1, 40, 0);
    make_frame(1, 0, 1);
    make_frame(20, 60, 0);
    make_frame(30, 20, 0);
    // A frame end with 128 closures, and a next frame whose first blob closes in its second
    // row, while the scanner still moves the first frame's closures: the blob must wait for
    // the first frame's end mark and be counted in its own frame.
    make_frame(2, 0, 4);
    make_frame(3, 0, 5);
    run_valid = 1'b0;
    run = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    cycles_busy = 0;
    while (items.size() > 0) begin
      run_valid <= (gap == 0) || ($urandom % 100 >= gap);
      run <= items[0];
      @(posedge clk);
      cycles_busy++;
      if (run_valid && run_ready) void'(items.pop_front());
    end
    run_valid <= 1'b0;
    fork
      begin
        wait (expected.size() == 0);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("FAIL timeout: %0d frames still expected", expected.size());
        errors++;
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);
    if (!label_idle || !moment_idle) begin
      $display("FAIL not idle at the end (labeler %0d, moment store %0d)", label_idle, moment_idle);
      errors++;
    end
    $display("%0d frames and %0d blobs checked, %0d cycles to send the runs", frames_seen, blobs_seen, cycles_busy);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end
endmodule
