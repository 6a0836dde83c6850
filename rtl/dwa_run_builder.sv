// Run builder: cuts each row into runs, sums them, finds the runs of the previous row that each
// one touches and sends them to the labeler left to right, one a cycle. The input takes a beat a
// cycle and queues only the beats in which a run ends, folding the others into the open run's
// sums. The extraction takes up to two runs a cycle from the head of the beat queue into a run
// queue, which carries the backlog of a dense row into the sparser rows after it. The previous
// row's foreground is kept in a line-buffer macro and read one beat ahead of the input.
module dwa_run_builder #(
  parameter int LANES = 16,
  parameter int DEPTH = 6,
  parameter int RUNS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic lane_valid,
  input  dwa_pkg::pixel_t [LANES-1:0] lane_pixels,
  input  logic [10:0] lane_x,
  input  logic lane_row_last,
  input  logic lane_frame_last,

  output logic advance,

  output logic run_valid,
  input  logic run_ready,
  output dwa_pkg::run_t run,

  input  dwa_pkg::bist_req_t bist_req,
  input  logic bist_hold,
  output logic [31:0] bist_dout,

  output logic idle
);

  import dwa_pkg::*;

  if (LANES != BEAT_PIXELS) begin : g_lanes_check
    $error("dwa_run_builder takes a whole beat a cycle, so LANES must be %0d", BEAT_PIXELS);
  end

  if (RUNS % 2 != 0 || RUNS < 2) begin : g_runs_check
    $error("the run queue writes two neighbouring entries a cycle, so RUNS must be even");
  end

  localparam int PIXELS = BEAT_PIXELS;
  localparam int PLACE_BITS = 4;
  localparam int COUNT_BITS = RUN_INDEX_BITS + 1;
  localparam int BEAT_W_BITS = WEIGHT_BITS + PLACE_BITS;
  localparam int BEAT_WI_BITS = WEIGHT_BITS + 6;
  localparam int PRODUCT_BITS = BEAT_BITS + BEAT_W_BITS;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int WORDS = 5;
  localparam int FOLDS = 2;
  localparam int FOLD_PTR_BITS = $clog2(FOLDS);
  localparam int RUN_PTR_BITS = $clog2(RUNS);
  localparam int RUN_FILL_BITS = $clog2(RUNS + 1);

  // part of a run that started before the beat that ends it
  typedef struct packed {
    logic [RUN_SUM_W_BITS-1:0] sum_w;
    logic [RUN_SUM_WX_BITS-1:0] sum_wx;
    logic [X_BITS-1:0] x0;
    logic [3:0] left_e;
    logic [COUNT_BITS-1:0] first;
  } fold_t;

  // Queue entry. Above holds the previous row from pixel 16b-1 to 16b+16, and starts_before
  // counts that row's runs starting left of the beat. An entry whose first item ends a folded
  // run has its fold in the fold queue.
  typedef struct packed {
    logic token;
    logic completion;
    logic from_fold;
    logic [PIXELS-1:0] items;
    logic [PIXELS-1:0][WEIGHT_BITS-1:0] w;
    logic [PIXELS-1:0][3:0] e;
    logic [PIXELS+1:0] above;
    logic [COUNT_BITS-1:0] starts_before;
    logic [BEAT_BITS-1:0] beat;
  } entry_t;

  // Run queue entry. The edges and the area follow from x0, x1 and the edge fractions, and y
  // from the row ends that have left, so they are formed at the queue's output. An edge fraction
  // of 8 puts the edge on the pixel boundary (image edges and the end of a short row).
  typedef struct packed {
    logic token;
    logic [X_BITS-1:0] x0;
    logic [X_BITS-1:0] x1;
    logic [3:0] left_e;
    logic [3:0] right_e;
    logic [RUN_SUM_W_BITS-1:0] sum_w;
    logic [RUN_SUM_WX_BITS-1:0] sum_wx;
    logic contact;
    logic [RUN_INDEX_BITS-1:0] first;
    logic [RUN_INDEX_BITS-1:0] last;
  } run_entry_t;

  function automatic logic [PLACE_BITS-1:0] place_of(input logic [PIXELS-1:0] onehot);
    logic [PLACE_BITS-1:0] place;
    place = '0;
    for (int i = 0; i < PIXELS; i++) begin
      if (onehot[i]) begin
        place = place | PLACE_BITS'(i);
      end
    end
    return place;
  endfunction

  function automatic logic [4:0] count_ones(input logic [PIXELS:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i <= PIXELS; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [BEAT_W_BITS-1:0] weight_sum(input logic [PIXELS-1:0][WEIGHT_BITS-1:0] w,
                                                         input logic [PIXELS-1:0] mask);
    logic [BEAT_W_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < PIXELS; i++) begin
      total = total + (mask[i] ? BEAT_W_BITS'(w[i]) : '0);
    end
    return total;
  endfunction

  function automatic logic [BEAT_WI_BITS-1:0] place_sum(input logic [PIXELS-1:0][WEIGHT_BITS-1:0] w,
                                                        input logic [PIXELS-1:0] mask);
    logic [BEAT_WI_BITS-1:0] total;
    total = '0;
    for (int i = 1; i < PIXELS; i++) begin
      total = total + (mask[i] ? BEAT_WI_BITS'(w[i]) * BEAT_WI_BITS'(i) : '0);
    end
    return total;
  endfunction

  // input side
  logic allow;
  logic in_move;
  logic take;
  logic [PIXELS-1:0] lane_fg;
  logic [BEAT_BITS-1:0] lane_beat;

  // row state at the lanes
  logic parity;
  logic prev_valid;
  logic [BEAT_BITS-1:0] prev_last;
  logic open_run;
  logic read_stall;
  logic stall_real;

  // previous-row reads
  logic full_row_end;
  logic take_real;
  logic [7:0] take_address;
  logic read_en;
  logic [7:0] read_address;
  logic [31:0] read_data;
  logic [15:0] read_word;
  logic slot1_valid;
  logic slot1_real;
  logic slot2_valid;
  logic slot2_real;
  logic [15:0] landing;
  logic [15:0] words [WORDS];
  logic [2:0] word_count;

  // stage 1
  logic i1_valid;
  logic [PIXELS-1:0] i1_fg;
  logic [PIXELS-1:0][WEIGHT_BITS-1:0] i1_w;
  logic [PIXELS-1:0][3:0] i1_e;
  logic [BEAT_BITS-1:0] i1_beat;
  logic i1_row_last;
  logic i1_frame_last;
  logic i1_open;
  logic [PIXELS-1:0] i1_top;
  logic [PIXELS-1:0] i1_top_start;
  logic [PIXELS-1:0] i1_items;
  logic i1_completion;
  logic i1_has_items;

  // stage 2
  logic i2_valid;
  logic [PIXELS-1:0][WEIGHT_BITS-1:0] i2_w;
  logic [PIXELS-1:0][3:0] i2_e;
  logic [BEAT_BITS-1:0] i2_beat;
  logic i2_row_last;
  logic i2_frame_last;
  logic i2_open;
  logic [PIXELS-1:0] i2_items;
  logic i2_completion;
  logic i2_has_items;
  logic i2_top;
  logic i2_top_whole;
  logic [PLACE_BITS-1:0] i2_top_place;
  logic [3:0] i2_top_left_e;
  logic [BEAT_W_BITS-1:0] i2_top_w;
  logic [BEAT_WI_BITS-1:0] i2_top_wi;
  logic i2_need;
  logic i2_need_next;

  logic [15:0] view0;
  logic [15:0] view1;
  logic [PIXELS+1:0] above;
  logic [PIXELS:0] starts;
  logic left_bit;
  logic [COUNT_BITS-1:0] starts_before;
  logic [COUNT_BITS-1:0] top_first;
  logic [PIXELS-1:0] top_below;
  logic row_has_entry;
  logic row_has_entry_next;

  // fold register
  logic fold_open;
  fold_t fold;
  logic [RUN_SUM_WX_BITS-1:0] top_wx;

  // writes and row ends into the queue
  entry_t new_entry;
  logic i2_moves;
  logic write;
  logic ride;
  logic ride_slot;
  logic ride_late;
  logic ride_head_now;

  assign take = lane_valid & allow;
  assign advance = allow | ~lane_valid;
  assign lane_beat = lane_x[X_BITS-1:PLACE_BITS];

  always_comb begin
    for (int i = 0; i < PIXELS; i++) begin
      lane_fg[i] = lane_pixels[i].fg;
    end
  end

  // The read of a take fetches word b+1 of the previous row. A full row's last take fetches
  // word 0 of its own row for the next row instead, and a short row's last take is followed by
  // a cycle without a take that does so, because its own read is still needed.
  assign full_row_end = lane_row_last & (lane_beat == '1);
  assign take_real = full_row_end ? ~lane_frame_last : (prev_valid & (lane_beat < prev_last));
  assign take_address = full_row_end ? {parity, 7'd0} : {~parity, lane_beat + 1'b1};
  assign read_en = ((take & take_real) | (read_stall & stall_real)) & ~bist_hold;
  assign read_address = read_stall ? {~parity, 7'd0} : take_address;

  dwa_sram_2p256x32 u_prev (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(read_en),
    .rd_addr(read_address),
    .rd_data(read_data),
    .wr_en(take & ~bist_hold),
    .wr_addr({parity, lane_beat}),
    .wr_data({16'd0, lane_fg}),
    .wr_mask('1),
    .bist_req(bist_req)
  );

  assign bist_dout = read_data;

  // read data lands in a register at the macro's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data[15:0];
    end
  end

  // row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      prev_valid <= 1'b0;
      prev_last <= '0;
      open_run <= 1'b0;
      read_stall <= 1'b0;
      stall_real <= 1'b0;
    end else begin
      read_stall <= take & lane_row_last & ~full_row_end;
      if (take) begin
        open_run <= lane_fg[PIXELS-1] & ~lane_row_last;
      end
      if (take && lane_row_last) begin
        parity <= ~parity;
        prev_valid <= ~lane_frame_last;
        prev_last <= lane_beat;
        stall_real <= ~lane_frame_last;
      end
    end
  end

  // read slots, in step with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_valid <= 1'b0;
      slot1_real <= 1'b0;
      slot2_valid <= 1'b0;
      slot2_real <= 1'b0;
    end else begin
      slot1_valid <= take | read_stall;
      slot1_real <= read_en;
      slot2_valid <= slot1_valid;
      slot2_real <= slot1_real;
    end
  end

  // Words of the previous row in read order, the oldest first. Reset leaves word 0 of an
  // empty row, which the first row after reset reads. Five words are needed when stage 2 holds
  // a short row's last beat and stage 1 a one-beat row: words L and L+1, word 0 of the next
  // row, and that row's words 1 and 0.
  assign landing = slot2_real ? read_word : '0;

  always_comb begin
    view0 = (word_count != '0) ? words[0] : landing;
    view1 = (word_count > 3'd1) ? words[1] : landing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < WORDS; k++) begin
        words[k] <= '0;
      end
      word_count <= 3'd1;
    end else begin
      logic [2:0] used;
      logic [15:0] extended [WORDS + 2];
      used = i2_moves ? ((i2_row_last && !(i2_beat == '1)) ? 3'd2 : 3'd1) : 3'd0;
      for (int k = 0; k < WORDS; k++) begin
        extended[k] = words[k];
      end
      extended[WORDS] = landing;
      extended[WORDS + 1] = landing;
      for (int k = 0; k < WORDS; k++) begin
        if (32'(k) + 32'(used) < 32'(word_count)) begin
          words[k] <= extended[k + int'(used)];
        end else if (32'(k) + 32'(used) == 32'(word_count)) begin
          words[k] <= landing;
        end
      end
      word_count <= word_count + 3'(slot2_valid) - used;
    end
  end

  // stage 1: the beat as the lanes give it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i1_fg <= '0;
      i1_w <= '0;
      i1_e <= '0;
      i1_beat <= '0;
      i1_row_last <= 1'b0;
      i1_frame_last <= 1'b0;
      i1_open <= 1'b0;
    end else if (in_move) begin
      i1_valid <= take;
      if (take) begin
        i1_fg <= lane_fg;
        for (int i = 0; i < PIXELS; i++) begin
          i1_w[i] <= lane_pixels[i].w;
          i1_e[i] <= lane_pixels[i].e;
        end
        i1_beat <= lane_beat;
        i1_row_last <= lane_row_last;
        i1_frame_last <= lane_frame_last;
        i1_open <= open_run;
      end
    end
  end

  // The top is the run open at the right edge. It is folded, so only runs that end here are
  // items of the beat.
  always_comb begin
    i1_top[PIXELS-1] = i1_fg[PIXELS-1] & ~i1_row_last;
    for (int i = PIXELS - 2; i >= 0; i--) begin
      i1_top[i] = i1_top[i+1] & i1_fg[i];
    end
  end

  assign i1_top_start = i1_top & ~{i1_top[PIXELS-2:0], 1'b0};
  assign i1_items = i1_fg & ~i1_top;
  assign i1_completion = i1_open & ~i1_fg[0];
  assign i1_has_items = i1_completion | (|i1_items);

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
      i2_w <= '0;
      i2_e <= '0;
      i2_beat <= '0;
      i2_row_last <= 1'b0;
      i2_frame_last <= 1'b0;
      i2_open <= 1'b0;
      i2_items <= '0;
      i2_completion <= 1'b0;
      i2_has_items <= 1'b0;
      i2_top <= 1'b0;
      i2_top_whole <= 1'b0;
      i2_top_place <= '0;
      i2_top_left_e <= '0;
      i2_top_w <= '0;
      i2_top_wi <= '0;
    end else if (in_move) begin
      i2_valid <= i1_valid;
      if (i1_valid) begin
        logic [3:0] left_e;
        left_e = '0;
        for (int i = 0; i < PIXELS; i++) begin
          left_e = left_e | (i1_top_start[i] ? i1_e[i] : '0);
        end
        i2_w <= i1_w;
        i2_e <= i1_e;
        i2_beat <= i1_beat;
        i2_row_last <= i1_row_last;
        i2_frame_last <= i1_frame_last;
        i2_open <= i1_open;
        i2_items <= i1_items;
        i2_completion <= i1_completion;
        i2_has_items <= i1_has_items;
        i2_top <= |i1_top;
        i2_top_whole <= i1_top[0];
        i2_top_place <= place_of(i1_top_start);
        i2_top_left_e <= (i1_beat == '0 && i1_top[0]) ? 4'd8 : left_e;
        i2_top_w <= weight_sum(i1_w, i1_top);
        i2_top_wi <= place_sum(i1_w, i1_top);
      end
    end
  end

  // previous row around the beat
  always_comb begin
    above[0] = left_bit;
    above[PIXELS:1] = view0;
    above[PIXELS+1] = (i2_row_last && i2_beat == '1) ? 1'b0 : view1[0];
    for (int i = 0; i <= PIXELS; i++) begin
      starts[i] = above[i+1] & ~above[i];
    end
  end

  assign top_below = (PIXELS'(1) << i2_top_place) - 1'b1;
  assign top_first = starts_before + COUNT_BITS'(count_ones({1'b0, starts[PIXELS-1:0] & top_below}))
                     - COUNT_BITS'(above[{1'b0, i2_top_place}]);
  assign top_wx = RUN_SUM_WX_BITS'({PRODUCT_BITS'(i2_beat) * PRODUCT_BITS'(i2_top_w), 4'd0})
                  + RUN_SUM_WX_BITS'(i2_top_wi);

  assign i2_moves = in_move & i2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_bit <= 1'b0;
      starts_before <= '0;
    end else if (i2_moves) begin
      left_bit <= ~i2_row_last & view0[PIXELS-1];
      starts_before <= i2_row_last ? '0 : starts_before + COUNT_BITS'(count_ones({1'b0, starts[PIXELS-1:0]}));
    end
  end

  // fold register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_open <= 1'b0;
      fold <= '0;
    end else if (i2_moves) begin
      fold_open <= i2_top;
      if (i2_top && i2_open && i2_top_whole) begin
        fold.sum_w <= fold.sum_w + RUN_SUM_W_BITS'(i2_top_w);
        fold.sum_wx <= fold.sum_wx + top_wx;
      end else if (i2_top) begin
        fold.sum_w <= RUN_SUM_W_BITS'(i2_top_w);
        fold.sum_wx <= top_wx;
        fold.x0 <= {i2_beat, i2_top_place};
        fold.left_e <= i2_top_left_e;
        fold.first <= top_first;
      end
    end
  end

  // entry
  always_comb begin
    new_entry.token = ~i2_has_items;
    new_entry.completion = i2_completion;
    new_entry.from_fold = i2_open & i2_has_items;
    new_entry.items = i2_items;
    new_entry.w = i2_w;
    new_entry.e = i2_e;
    new_entry.above = above;
    new_entry.starts_before = starts_before;
    new_entry.beat = i2_beat;
  end

  // beat queue
  entry_t entries [DEPTH];
  logic [DEPTH-1:0] entry_end;
  logic [DEPTH-1:0] entry_frame_last;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] newest_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] fill_next;
  logic release_head;
  fold_t folds [FOLDS];
  logic [FOLD_PTR_BITS-1:0] fold_write_ptr;
  logic [FOLD_PTR_BITS-1:0] fold_read_ptr;
  logic [FOLD_PTR_BITS:0] fold_fill;
  logic [FOLD_PTR_BITS:0] fold_fill_next;
  logic fold_push;
  logic fold_pop;
  logic i2_fold_need;
  logic i2_fold_need_next;

  // extraction and run queue state, needed here for the row ends and the fold queue
  entry_t head;
  logic first_item;
  logic x1_fire;
  logic x1_last;
  logic x2_valid;
  logic x2_second;
  logic x3_valid;
  logic x3_second;
  logic [RUN_FILL_BITS-1:0] run_fill;
  logic run_read;
  logic run_read_last;

  function automatic logic [PTR_BITS-1:0] step_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [RUN_PTR_BITS-1:0] step_run_ptr(input logic [RUN_PTR_BITS-1:0] ptr,
                                                           input logic [1:0] steps);
    logic [RUN_PTR_BITS:0] next;
    next = (RUN_PTR_BITS + 1)'(ptr) + (RUN_PTR_BITS + 1)'(steps);
    return (next >= (RUN_PTR_BITS + 1)'(RUNS)) ? RUN_PTR_BITS'(next - (RUN_PTR_BITS + 1)'(RUNS))
                                                : RUN_PTR_BITS'(next);
  endfunction

  // A row's last beat without a run end marks the row end on the row's newest item: the
  // newest beat entry while one is queued, else the youngest item in X2, X3 or the run queue.
  // When the item has reached the output register, or the row has none, the beat is queued
  // alone. The output register is left out so that the beat queue's write enable does not wait
  // for run_ready.
  assign ride = i2_row_last & ~i2_has_items & row_has_entry;
  assign ride_slot = i2_moves & ride & (fill != '0);
  assign ride_head_now = ride_slot & (fill == FILL_BITS'(1)) & release_head;
  assign ride_late = i2_moves & ride & (fill == '0) & (x2_valid | x3_valid | (run_fill != '0));
  assign write = i2_moves & (i2_has_items | (i2_row_last & ~ride_slot & ~ride_late));

  assign release_head = x1_fire & x1_last;
  assign fill_next = fill + FILL_BITS'(write) - FILL_BITS'(release_head);
  assign fold_push = write & i2_has_items & i2_open;
  assign fold_pop = x1_fire & head.from_fold & first_item;
  assign fold_fill_next = fold_fill + (FOLD_PTR_BITS + 1)'(fold_push) - (FOLD_PTR_BITS + 1)'(fold_pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[k] <= '0;
      end else if (write && write_ptr == PTR_BITS'(k)) begin
        entries[k] <= new_entry;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_end[k] <= 1'b0;
        entry_frame_last[k] <= 1'b0;
      end else if (write && write_ptr == PTR_BITS'(k)) begin
        entry_end[k] <= i2_row_last;
        entry_frame_last[k] <= i2_frame_last;
      end else if (ride_slot && newest_ptr == PTR_BITS'(k)) begin
        entry_end[k] <= 1'b1;
        entry_frame_last[k] <= i2_frame_last;
      end
    end
  end

  // fold queue
  for (genvar k = 0; k < FOLDS; k++) begin : g_fold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        folds[k] <= '0;
      end else if (fold_push && fold_write_ptr == FOLD_PTR_BITS'(k)) begin
        folds[k] <= fold;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_write_ptr <= '0;
      fold_read_ptr <= '0;
      fold_fill <= '0;
    end else begin
      fold_write_ptr <= fold_write_ptr + FOLD_PTR_BITS'(fold_push);
      fold_read_ptr <= fold_read_ptr + FOLD_PTR_BITS'(fold_pop);
      fold_fill <= fold_fill_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      newest_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_ptr <= step_ptr(write_ptr);
        newest_ptr <= write_ptr;
      end
      if (release_head) begin
        read_ptr <= step_ptr(read_ptr);
      end
      fill <= fill_next;
    end
  end

  // The input moves unless stage 2 needs a queue entry or a fold entry and that queue is full.
  // This is decided a cycle ahead, so that advance comes from flip-flops.
  assign i2_need = i2_has_items | (i2_row_last & ~row_has_entry);
  assign i2_fold_need = i2_has_items & i2_open;
  assign i2_fold_need_next = in_move ? (i1_has_items & i1_open) : i2_fold_need;
  assign row_has_entry_next = i2_moves ? (~i2_row_last & (row_has_entry | i2_has_items)) : row_has_entry;
  assign i2_need_next = in_move ? (i1_has_items | (i1_row_last & ~row_has_entry_next)) : i2_need;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_has_entry <= 1'b0;
      in_move <= 1'b1;
      allow <= 1'b0;
    end else begin
      logic valid_next;
      logic move_next;
      logic stall_next;
      valid_next = in_move ? i1_valid : i2_valid;
      move_next = ~(valid_next & ((i2_need_next & (fill_next == FILL_BITS'(DEPTH)))
                                  | (i2_fold_need_next & (fold_fill_next == (FOLD_PTR_BITS + 1)'(FOLDS)))));
      stall_next = take & lane_row_last & ~full_row_end;
      row_has_entry <= row_has_entry_next;
      in_move <= move_next;
      allow <= move_next & ~stall_next & ~bist_hold;
    end
  end

  // extraction
  logic head_end;
  logic head_frame_last;
  logic [PIXELS-1:0] taken;
  logic completion_done;
  logic completion_now;
  logic [PIXELS-1:0] remaining;
  logic [PIXELS-1:0] lowest;
  logic [PIXELS-1:0] segment;
  logic [PIXELS-1:0] rest;
  logic [PIXELS-1:0] rest_lowest;
  logic [PIXELS-1:0] rest_segment;
  logic [PIXELS-1:0] first_mask;
  logic [PIXELS-1:0] second_mask;
  logic [PIXELS-1:0] first_start_bit;
  logic [PIXELS-1:0] second_start_bit;
  logic second_item;
  logic [3:0] segment_start_e;
  logic [3:0] rest_start_e;
  logic [3:0] segment_after_e;
  logic [3:0] rest_after_e;
  logic x1_row_last;
  logic x1_frame_last;

  // room in the run queue
  logic [RUN_FILL_BITS-1:0] run_fill_next;
  logic run_room_one;
  logic run_room_two;
  logic x3_write;
  logic x3_move;
  logic x2_move;

  // stage X2, slot A the older item and slot B the younger
  logic x2_token;
  logic x2_completion;
  logic x2_from_fold;
  logic [PIXELS-1:0][WEIGHT_BITS-1:0] x2_w;
  logic [PIXELS+1:0] x2_above;
  logic [COUNT_BITS-1:0] x2_starts_before;
  logic [BEAT_BITS-1:0] x2_beat;
  fold_t x2_fold;
  logic [1:0] x2_row_last;
  logic [1:0] x2_frame_last;
  logic [1:0][PIXELS-1:0] x2_mask;
  logic [1:0][PLACE_BITS-1:0] x2_start;
  logic [1:0][PLACE_BITS-1:0] x2_end;
  logic [1:0][3:0] x2_left_e;
  logic [1:0][3:0] x2_right_e;

  // stage X3
  logic x3_token;
  logic [BEAT_BITS-1:0] x3_beat;
  logic [RUN_SUM_W_BITS-1:0] x3_fold_w;
  logic [RUN_SUM_WX_BITS-1:0] x3_fold_wx;
  logic [1:0] x3_row_last;
  logic [1:0] x3_frame_last;
  logic [1:0][X_BITS-1:0] x3_x0;
  logic [1:0][X_BITS-1:0] x3_x1;
  logic [1:0][3:0] x3_left_e;
  logic [1:0][3:0] x3_right_e;
  logic [1:0] x3_contact;
  logic [1:0][RUN_INDEX_BITS-1:0] x3_first;
  logic [1:0][RUN_INDEX_BITS-1:0] x3_last;
  logic [1:0][BEAT_W_BITS-1:0] x3_w;
  logic [1:0][BEAT_WI_BITS-1:0] x3_wi;

  logic mark_x2;
  logic mark_x3;
  logic mark_queue;
  logic mark_out;

  // head entry
  always_comb begin
    head = '0;
    head_end = 1'b0;
    head_frame_last = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_ptr == PTR_BITS'(k)) begin
        head = entries[k];
        head_end = entry_end[k];
        head_frame_last = entry_frame_last[k];
      end
    end
  end

  // Stage X1: the next two items of the head entry, the completion of the folded run first.
  // The head is released with its last item.
  assign remaining = head.items & ~taken;
  assign completion_now = head.completion & ~completion_done;
  assign lowest = remaining & (~remaining + 1'b1);
  assign segment = remaining & ~(remaining + lowest);
  assign rest = remaining & ~segment;
  assign rest_lowest = rest & (~rest + 1'b1);
  assign rest_segment = rest & ~(rest + rest_lowest);

  assign first_mask = completion_now ? '0 : segment;
  assign second_mask = completion_now ? segment : rest_segment;
  assign first_start_bit = completion_now ? '0 : lowest;
  assign second_start_bit = completion_now ? lowest : rest_lowest;
  assign second_item = completion_now ? (remaining != '0) : (rest != '0);
  assign x1_last = completion_now ? (rest == '0) : ((rest & ~rest_segment) == '0);
  assign first_item = ~completion_done & (taken == '0);
  assign x1_fire = x2_move & (fill != '0);
  assign x1_row_last = x1_last & (head_end | ride_head_now);
  assign x1_frame_last = x1_last & (head_frame_last | (ride_head_now & i2_frame_last));

  always_comb begin
    segment_start_e = '0;
    rest_start_e = '0;
    segment_after_e = '0;
    rest_after_e = '0;
    for (int i = 0; i < PIXELS; i++) begin
      segment_start_e = segment_start_e | (lowest[i] ? head.e[i] : '0);
      rest_start_e = rest_start_e | (rest_lowest[i] ? head.e[i] : '0);
    end
    for (int i = 0; i < PIXELS - 1; i++) begin
      segment_after_e = segment_after_e | ((segment[i] & ~segment[i+1]) ? head.e[i+1] : '0);
      rest_after_e = rest_after_e | ((rest_segment[i] & ~rest_segment[i+1]) ? head.e[i+1] : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      completion_done <= 1'b0;
    end else if (x1_fire) begin
      if (x1_last) begin
        taken <= '0;
        completion_done <= 1'b0;
      end else if (completion_now) begin
        completion_done <= 1'b1;
        taken <= taken | segment;
      end else begin
        taken <= taken | segment | rest_segment;
      end
    end
  end

  // X3 writes its items when the run queue has room for them, and X2 and X1 move behind it. The
  // room is decided a cycle ahead, so that it comes from flip-flops.
  assign x3_write = x3_valid & (x3_second ? run_room_two : run_room_one);
  assign x3_move = ~x3_valid | x3_write;
  assign x2_move = ~x2_valid | x3_move;
  assign run_fill_next = run_fill + RUN_FILL_BITS'(x3_write) + RUN_FILL_BITS'(x3_write & x3_second)
                         - RUN_FILL_BITS'(run_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_room_one <= 1'b1;
      run_room_two <= 1'b1;
    end else begin
      run_room_one <= run_fill_next <= RUN_FILL_BITS'(RUNS - 1);
      run_room_two <= run_fill_next <= RUN_FILL_BITS'(RUNS - 2);
    end
  end

  // Late row-end marks go to the youngest item that has not reached the output register, in
  // place where it waits. A queued run that leaves in this cycle takes its mark along.
  assign mark_x2 = ride_late & x2_valid;
  assign mark_x3 = ride_late & ~x2_valid & x3_valid;
  assign mark_out = ride_late & ~x2_valid & ~x3_valid & run_read_last;
  assign mark_queue = ride_late & ~x2_valid & ~x3_valid & ~run_read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
      x2_second <= 1'b0;
      x2_token <= 1'b0;
      x2_completion <= 1'b0;
      x2_from_fold <= 1'b0;
      x2_w <= '0;
      x2_above <= '0;
      x2_starts_before <= '0;
      x2_beat <= '0;
      x2_fold <= '0;
      x2_row_last <= '0;
      x2_frame_last <= '0;
      x2_mask <= '0;
      x2_start <= '0;
      x2_end <= '0;
      x2_left_e <= '0;
      x2_right_e <= '0;
    end else if (x2_move) begin
      x2_valid <= x1_fire;
      x2_second <= x1_fire & second_item;
      if (x1_fire) begin
        logic [PIXELS-1:0] first_end_bit;
        logic [PIXELS-1:0] second_end_bit;
        logic [PLACE_BITS-1:0] first_start;
        logic [PLACE_BITS-1:0] first_stop;
        logic [PLACE_BITS-1:0] second_stop;
        first_end_bit = first_mask & ~{1'b0, first_mask[PIXELS-1:1]};
        second_end_bit = second_mask & ~{1'b0, second_mask[PIXELS-1:1]};
        first_start = place_of(first_start_bit);
        first_stop = place_of(first_end_bit);
        second_stop = place_of(second_end_bit);
        x2_token <= head.token;
        x2_completion <= completion_now;
        x2_from_fold <= head.from_fold & first_item;
        x2_w <= head.w;
        x2_above <= head.above;
        x2_starts_before <= head.starts_before;
        x2_beat <= head.beat;
        x2_fold <= folds[fold_read_ptr];
        x2_row_last <= second_item ? {x1_row_last, 1'b0} : {1'b0, x1_row_last};
        x2_frame_last <= second_item ? {x1_frame_last, 1'b0} : {1'b0, x1_frame_last};
        x2_mask <= {second_mask, first_mask};
        x2_start <= {place_of(second_start_bit), first_start};
        x2_end <= {second_stop, first_stop};
        if (head.from_fold && first_item) begin
          x2_left_e[0] <= folds[fold_read_ptr].left_e;
        end else if (head.beat == '0 && first_start == '0) begin
          x2_left_e[0] <= 4'd8;
        end else begin
          x2_left_e[0] <= segment_start_e;
        end
        if (completion_now) begin
          x2_right_e[0] <= head.e[0];
        end else if (first_stop == '1) begin
          x2_right_e[0] <= 4'd8;
        end else begin
          x2_right_e[0] <= segment_after_e;
        end
        // the second item never starts at the beat's first pixel
        x2_left_e[1] <= completion_now ? segment_start_e : rest_start_e;
        if (second_stop == '1) begin
          x2_right_e[1] <= 4'd8;
        end else begin
          x2_right_e[1] <= completion_now ? segment_after_e : rest_after_e;
        end
      end
    end else if (mark_x2) begin
      x2_row_last <= x2_row_last | (x2_second ? 2'b10 : 2'b01);
      x2_frame_last <= x2_frame_last | ((x2_second && i2_frame_last) ? 2'b10 : {1'b0, i2_frame_last});
    end
  end

  // stage X3: contacts and the beat's sums of each item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
      x3_second <= 1'b0;
      x3_token <= 1'b0;
      x3_beat <= '0;
      x3_fold_w <= '0;
      x3_fold_wx <= '0;
      x3_row_last <= '0;
      x3_frame_last <= '0;
      x3_x0 <= '0;
      x3_x1 <= '0;
      x3_left_e <= '0;
      x3_right_e <= '0;
      x3_contact <= '0;
      x3_first <= '0;
      x3_last <= '0;
      x3_w <= '0;
      x3_wi <= '0;
    end else if (x3_move) begin
      x3_valid <= x2_valid;
      x3_second <= x2_second;
      if (x2_valid) begin
        logic [PIXELS:0] starts2;
        logic [1:0] youngest;
        starts2 = '0;
        for (int i = 0; i <= PIXELS; i++) begin
          starts2[i] = x2_above[i+1] & ~x2_above[i];
        end
        youngest = x2_second ? 2'b10 : 2'b01;
        x3_token <= x2_token;
        x3_beat <= x2_beat;
        x3_fold_w <= x2_from_fold ? x2_fold.sum_w : '0;
        x3_fold_wx <= x2_from_fold ? x2_fold.sum_wx : '0;
        x3_row_last <= x2_row_last | (mark_x2 ? youngest : 2'b00);
        x3_frame_last <= x2_frame_last | ((mark_x2 & i2_frame_last) ? youngest : 2'b00);
        for (int s = 0; s < 2; s++) begin
          logic [PIXELS-1:0] below;
          logic [PIXELS:0] through;
          logic [COUNT_BITS-1:0] first;
          logic [COUNT_BITS-1:0] after;
          logic completion;
          logic from_fold;
          completion = (s == 0) & x2_completion;
          from_fold = (s == 0) & x2_from_fold;
          below = (PIXELS'(1) << x2_start[s]) - 1'b1;
          through = ((PIXELS + 1)'(4) << x2_end[s]) - 1'b1;
          first = from_fold ? x2_fold.first
                : x2_starts_before + COUNT_BITS'(count_ones({1'b0, starts2[PIXELS-1:0] & below}))
                  - COUNT_BITS'(x2_above[{1'b0, x2_start[s]}]);
          after = x2_starts_before + COUNT_BITS'(completion ? 5'(starts2[0]) : count_ones(starts2 & through));
          x3_x0[s] <= from_fold ? x2_fold.x0 : {x2_beat, x2_start[s]};
          x3_x1[s] <= completion ? {x2_beat, 4'd0} - 1'b1 : {x2_beat, x2_end[s]};
          x3_left_e[s] <= x2_left_e[s];
          x3_right_e[s] <= x2_right_e[s];
          x3_contact[s] <= ~((s == 0) & x2_token) & (after > first);
          x3_first[s] <= first[RUN_INDEX_BITS-1:0];
          x3_last[s] <= RUN_INDEX_BITS'(after - 1'b1);
          x3_w[s] <= weight_sum(x2_w, x2_mask[s]);
          x3_wi[s] <= place_sum(x2_w, x2_mask[s]);
        end
      end
    end else if (mark_x3) begin
      x3_row_last <= x3_row_last | (x3_second ? 2'b10 : 2'b01);
      x3_frame_last <= x3_frame_last | ((x3_second && i2_frame_last) ? 2'b10 : {1'b0, i2_frame_last});
    end
  end

  // Run queue writes, slot A at the write pointer and slot B after it. Every even entry then
  // takes the same slot, and every odd entry the other, so the choice is made once per parity.
  run_entry_t runs [RUNS];
  logic [RUNS-1:0] run_end;
  logic [RUNS-1:0] run_frame_last;
  run_entry_t [1:0] run_new;
  logic [1:0] run_new_end;
  logic [1:0] run_new_frame_last;
  run_entry_t [1:0] run_parity;
  logic [1:0] run_parity_end;
  logic [1:0] run_parity_frame_last;
  logic [RUN_PTR_BITS-1:0] run_write_ptr;
  logic [RUN_PTR_BITS-1:0] run_newest_ptr;
  // The read pointer is one-hot, so that the queue's read multiplexer is one AND-OR level of
  // selects from registers, each select loading one entry.
  logic [RUNS-1:0] run_read_sel;

  always_comb begin
    logic [1:0] youngest;
    youngest = x3_second ? 2'b10 : 2'b01;
    for (int s = 0; s < 2; s++) begin
      run_new[s].token = (s == 0) & x3_token;
      run_new[s].contact = x3_contact[s];
      run_new[s].x0 = x3_x0[s];
      run_new[s].x1 = x3_x1[s];
      run_new[s].left_e = x3_left_e[s];
      run_new[s].right_e = x3_right_e[s];
      run_new[s].first = x3_first[s];
      run_new[s].last = x3_last[s];
      run_new[s].sum_w = ((s == 0) ? x3_fold_w : '0) + RUN_SUM_W_BITS'(x3_w[s]);
      run_new[s].sum_wx = ((s == 0) ? x3_fold_wx : '0)
                          + RUN_SUM_WX_BITS'({PRODUCT_BITS'(x3_beat) * PRODUCT_BITS'(x3_w[s]), 4'd0})
                          + RUN_SUM_WX_BITS'(x3_wi[s]);
    end
    run_new_end = x3_row_last | (mark_x3 ? youngest : 2'b00);
    run_new_frame_last = x3_frame_last | ((mark_x3 & i2_frame_last) ? youngest : 2'b00);
  end

  always_comb begin
    for (int odd = 0; odd < 2; odd++) begin
      logic slot;
      slot = run_write_ptr[0] ^ 1'(odd);
      run_parity[odd] = run_new[slot];
      run_parity_end[odd] = run_new_end[slot];
      run_parity_frame_last[odd] = run_new_frame_last[slot];
    end
  end

  for (genvar k = 0; k < RUNS; k++) begin : g_run
    logic write_here;
    assign write_here = (x3_write & (run_write_ptr == RUN_PTR_BITS'(k)))
                      | (x3_write & x3_second & (step_run_ptr(run_write_ptr, 2'd1) == RUN_PTR_BITS'(k)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        runs[k] <= '0;
      end else if (write_here) begin
        runs[k] <= run_parity[k % 2];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run_end[k] <= 1'b0;
        run_frame_last[k] <= 1'b0;
      end else if (write_here) begin
        run_end[k] <= run_parity_end[k % 2];
        run_frame_last[k] <= run_parity_frame_last[k % 2];
      end else if (mark_queue && run_newest_ptr == RUN_PTR_BITS'(k)) begin
        run_end[k] <= 1'b1;
        run_frame_last[k] <= i2_frame_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_write_ptr <= '0;
      run_newest_ptr <= '0;
      run_read_sel <= RUNS'(1);
      run_fill <= '0;
    end else begin
      run_write_ptr <= step_run_ptr(run_write_ptr, {1'b0, x3_write} + {1'b0, x3_write & x3_second});
      if (x3_write) begin
        run_newest_ptr <= step_run_ptr(run_write_ptr, {1'b0, x3_second});
      end
      if (run_read) run_read_sel <= {run_read_sel[RUNS-2:0], run_read_sel[RUNS-1]};
      run_fill <= run_fill_next;
    end
  end

  // output register: edges, area and row from the queued run
  run_entry_t out_entry;
  logic out_end;
  logic out_frame_last;
  logic [Y_BITS-1:0] y;

  assign run_read = (~run_valid | run_ready) & (run_fill != '0);
  assign run_read_last = run_read & (run_fill == RUN_FILL_BITS'(1));
  always_comb begin
    run_entry_t entry;
    logic entry_end;
    logic entry_frame_last;
    entry = '0;
    entry_end = 1'b0;
    entry_frame_last = 1'b0;
    for (int k = 0; k < RUNS; k++) begin
      entry = entry | (runs[k] & {$bits(run_entry_t){run_read_sel[k]}});
      entry_end = entry_end | (run_end[k] & run_read_sel[k]);
      entry_frame_last = entry_frame_last | (run_frame_last[k] & run_read_sel[k]);
    end
    out_entry = entry;
    out_end = entry_end | mark_out;
    out_frame_last = entry_frame_last | (mark_out & i2_frame_last);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run <= '0;
      y <= '0;
    end else if (~run_valid | run_ready) begin
      run_valid <= run_read;
      if (run_read) begin
        run <= '0;
        run.token <= out_entry.token;
        run.row_last <= out_end;
        run.frame_last <= out_frame_last;
        run.y <= y;
        if (!out_entry.token) begin
          run.x0 <= out_entry.x0;
          run.x1 <= out_entry.x1;
          run.l16 <= {out_entry.x0, 4'd0} + EDGE_BITS'(out_entry.left_e) - EDGE_BITS'(8);
          run.r16 <= {(X_BITS + 1)'(out_entry.x1) + 1'b1, 4'd0} + EDGE_BITS'(out_entry.right_e) - EDGE_BITS'(8);
          run.area <= RUN_AREA_BITS'(out_entry.x1 - out_entry.x0) + 1'b1;
          run.sum_w <= out_entry.sum_w;
          run.sum_wx <= out_entry.sum_wx;
          run.contact <= out_entry.contact;
          run.first <= out_entry.first;
          run.last <= out_entry.last;
        end
        if (out_end) begin
          y <= out_frame_last ? '0 : y + 1'b1;
        end
      end
    end
  end

  assign idle = ~i1_valid & ~i2_valid & ~read_stall & ~slot1_valid & ~slot2_valid & (fill == '0)
              & ~x2_valid & ~x3_valid & (run_fill == '0) & ~run_valid;

  // checks
  a_words: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !i2_valid || (32'(word_count) + 32'(slot2_valid) >= ((i2_row_last && i2_beat == '1) ? 1 : 2)));
  a_words_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(word_count) + 32'(slot2_valid) <= WORDS);
  a_fold_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !fold_push || fold_fill != (FOLD_PTR_BITS + 1)'(FOLDS));
  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !write || fill != FILL_BITS'(DEPTH));
  a_run_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !x3_write || 32'(run_fill) + 32'(x3_second) < RUNS);
  a_read_sel: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(run_read_sel));
  a_fold_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !i2_valid || fold_open == i2_open);
  a_frame_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !take || !lane_frame_last || lane_row_last);
  a_bist_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !bist_hold || !take);

endmodule
