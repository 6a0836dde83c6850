// Run builder: cuts each row into runs, sums them, finds the runs of the previous row that each
// one touches and sends them to the labeler left to right, one a cycle. The input takes a beat a
// cycle and queues only the beats in which a run ends, folding the others into the open run's
// sums, and the extraction takes one run a cycle from the head of the beat queue. The previous
// row's foreground is kept in a line-buffer macro and read one beat ahead of the input.
module dwa_run_builder #(
  parameter int LANES = 16,
  parameter int DEPTH = 10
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

  // queue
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

  // extraction state, needed here for the row ends and the fold queue
  entry_t head;
  logic first_item;
  logic x_move;
  logic x1_fire;
  logic x1_last;
  logic x2_valid;
  logic x3_valid;

  function automatic logic [PTR_BITS-1:0] step_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // A row's last beat without a run end marks the row end on the row's newest item. That item
  // is the newest entry while it is queued, or else the youngest item in stages X2 and X3.
  // When the item has gone further, or the row has none, the beat is queued alone. The output
  // register is left out so that the queue's write enable does not wait for run_ready.
  assign ride = i2_row_last & ~i2_has_items & row_has_entry;
  assign ride_slot = i2_moves & ride & (fill != '0);
  assign ride_head_now = ride_slot & (fill == FILL_BITS'(1)) & x1_fire & x1_last;
  assign ride_late = i2_moves & ride & (fill == '0) & (x2_valid | x3_valid);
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
  logic [PIXELS-1:0] remaining;
  logic [PIXELS-1:0] lowest;
  logic [PIXELS-1:0] segment;
  logic [PIXELS-1:0] segment_end;
  logic completion_now;
  logic [3:0] start_e;
  logic [3:0] after_e;
  logic x1_row_last;
  logic x1_frame_last;
  logic [Y_BITS-1:0] y_next_row;
  logic [Y_BITS-1:0] y;

  // stage X2
  logic x2_token;
  logic x2_completion;
  logic x2_from_fold;
  logic x2_row_last;
  logic x2_frame_last;
  logic [Y_BITS-1:0] x2_y;
  logic [PIXELS-1:0][WEIGHT_BITS-1:0] x2_w;
  logic [PLACE_BITS-1:0] x2_start;
  logic [PLACE_BITS-1:0] x2_end;
  logic [3:0] x2_left_e;
  logic [3:0] x2_right_e;
  logic [PIXELS+1:0] x2_above;
  logic [COUNT_BITS-1:0] x2_starts_before;
  logic [BEAT_BITS-1:0] x2_beat;
  fold_t x2_fold;

  // stage X3
  logic x3_token;
  logic x3_row_last;
  logic x3_frame_last;
  logic [Y_BITS-1:0] x3_y;
  logic [X_BITS-1:0] x3_x0;
  logic [X_BITS-1:0] x3_x1;
  logic [3:0] x3_left_e;
  logic [3:0] x3_right_e;
  logic x3_contact;
  logic [RUN_INDEX_BITS-1:0] x3_first;
  logic [RUN_INDEX_BITS-1:0] x3_last;
  logic [BEAT_W_BITS-1:0] x3_w;
  logic [BEAT_WI_BITS-1:0] x3_wi;
  logic [BEAT_BITS-1:0] x3_beat;
  logic [RUN_SUM_W_BITS-1:0] x3_fold_w;
  logic [RUN_SUM_WX_BITS-1:0] x3_fold_wx;

  logic mark_x2;
  logic mark_x3;

  assign x_move = ~run_valid | run_ready;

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

  // stage X1: the next item of the head entry, the completion of the folded run first
  assign remaining = head.items & ~taken;
  assign completion_now = head.completion & ~completion_done;
  assign lowest = remaining & (~remaining + 1'b1);
  assign segment = completion_now ? '0 : remaining & ~(remaining + lowest);
  assign segment_end = segment & ~{1'b0, segment[PIXELS-1:1]};
  assign x1_last = completion_now ? (remaining == '0) : ((remaining & ~segment) == '0);
  assign first_item = ~completion_done & (taken == '0);
  assign x1_fire = x_move & (fill != '0);
  assign x1_row_last = x1_last & (head_end | ride_head_now);
  assign x1_frame_last = x1_last & (head_frame_last | (ride_head_now & i2_frame_last));

  always_comb begin
    start_e = '0;
    after_e = '0;
    for (int i = 0; i < PIXELS; i++) begin
      start_e = start_e | (lowest[i] ? head.e[i] : '0);
    end
    for (int i = 0; i < PIXELS - 1; i++) begin
      after_e = after_e | (segment_end[i] ? head.e[i+1] : '0);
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
      end else begin
        taken <= taken | segment;
      end
    end
  end

  // row count, advanced by each row end in item order
  always_comb begin
    logic row_end;
    logic frame_end;
    row_end = (x1_fire & x1_row_last) | ride_late;
    frame_end = x1_fire ? x1_frame_last : i2_frame_last;
    y_next_row = y;
    if (row_end) begin
      y_next_row = frame_end ? '0 : y + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else begin
      y <= y_next_row;
    end
  end

  // late row-end marks go to the youngest item in flight
  assign mark_x2 = ride_late & x2_valid;
  assign mark_x3 = ride_late & ~x2_valid & x3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
      x2_token <= 1'b0;
      x2_completion <= 1'b0;
      x2_from_fold <= 1'b0;
      x2_row_last <= 1'b0;
      x2_frame_last <= 1'b0;
      x2_y <= '0;
      x2_w <= '0;
      x2_start <= '0;
      x2_end <= '0;
      x2_left_e <= '0;
      x2_right_e <= '0;
      x2_above <= '0;
      x2_starts_before <= '0;
      x2_beat <= '0;
      x2_fold <= '0;
    end else if (x_move) begin
      x2_valid <= x1_fire;
      if (x1_fire) begin
        logic [PLACE_BITS-1:0] start;
        logic [PLACE_BITS-1:0] stop;
        start = place_of(lowest);
        stop = place_of(segment_end);
        x2_token <= head.token;
        x2_completion <= completion_now;
        x2_from_fold <= head.from_fold & first_item;
        x2_row_last <= x1_row_last;
        x2_frame_last <= x1_frame_last;
        x2_y <= y;
        for (int i = 0; i < PIXELS; i++) begin
          x2_w[i] <= segment[i] ? head.w[i] : '0;
        end
        x2_start <= start;
        x2_end <= stop;
        if (head.from_fold && first_item) begin
          x2_left_e <= folds[fold_read_ptr].left_e;
        end else if (head.beat == '0 && start == '0) begin
          x2_left_e <= 4'd8;
        end else begin
          x2_left_e <= start_e;
        end
        if (completion_now) begin
          x2_right_e <= head.e[0];
        end else if (stop == '1) begin
          x2_right_e <= 4'd8;
        end else begin
          x2_right_e <= after_e;
        end
        x2_above <= head.above;
        x2_starts_before <= head.starts_before;
        x2_beat <= head.beat;
        x2_fold <= folds[fold_read_ptr];
      end
    end else if (mark_x2) begin
      x2_row_last <= 1'b1;
      x2_frame_last <= i2_frame_last;
    end
  end

  // stage X3: contacts and the beat's sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
      x3_token <= 1'b0;
      x3_row_last <= 1'b0;
      x3_frame_last <= 1'b0;
      x3_y <= '0;
      x3_x0 <= '0;
      x3_x1 <= '0;
      x3_left_e <= '0;
      x3_right_e <= '0;
      x3_contact <= 1'b0;
      x3_first <= '0;
      x3_last <= '0;
      x3_w <= '0;
      x3_wi <= '0;
      x3_beat <= '0;
      x3_fold_w <= '0;
      x3_fold_wx <= '0;
    end else if (x_move) begin
      x3_valid <= x2_valid;
      if (x2_valid) begin
        logic [PIXELS:0] starts2;
        logic [PIXELS-1:0] below;
        logic [PIXELS:0] through;
        logic [COUNT_BITS-1:0] first;
        logic [COUNT_BITS-1:0] after;
        for (int i = 0; i <= PIXELS; i++) begin
          starts2[i] = x2_above[i+1] & ~x2_above[i];
        end
        below = (PIXELS'(1) << x2_start) - 1'b1;
        through = ((PIXELS + 1)'(4) << x2_end) - 1'b1;
        first = x2_from_fold ? x2_fold.first
              : x2_starts_before + COUNT_BITS'(count_ones({1'b0, starts2[PIXELS-1:0] & below}))
                - COUNT_BITS'(x2_above[{1'b0, x2_start}]);
        after = x2_starts_before + COUNT_BITS'(x2_completion ? 5'(starts2[0]) : count_ones(starts2 & through));
        x3_token <= x2_token;
        x3_row_last <= x2_row_last | mark_x2;
        x3_frame_last <= x2_frame_last | (mark_x2 & i2_frame_last);
        x3_y <= x2_y;
        x3_x0 <= x2_from_fold ? x2_fold.x0 : {x2_beat, x2_start};
        x3_x1 <= x2_completion ? {x2_beat, 4'd0} - 1'b1 : {x2_beat, x2_end};
        x3_left_e <= x2_left_e;
        x3_right_e <= x2_right_e;
        x3_contact <= ~x2_token & (after > first);
        x3_first <= first[RUN_INDEX_BITS-1:0];
        x3_last <= RUN_INDEX_BITS'(after - 1'b1);
        x3_w <= weight_sum(x2_w, '1);
        x3_wi <= place_sum(x2_w, '1);
        x3_beat <= x2_beat;
        x3_fold_w <= x2_from_fold ? x2_fold.sum_w : '0;
        x3_fold_wx <= x2_from_fold ? x2_fold.sum_wx : '0;
      end
    end else if (mark_x3) begin
      x3_row_last <= 1'b1;
      x3_frame_last <= i2_frame_last;
    end
  end

  // output register: run sums and edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run <= '0;
    end else if (x_move) begin
      run_valid <= x3_valid;
      if (x3_valid) begin
        run <= '0;
        run.token <= x3_token;
        run.row_last <= x3_row_last | mark_x3;
        run.frame_last <= x3_frame_last | (mark_x3 & i2_frame_last);
        run.y <= x3_y;
        if (!x3_token) begin
          run.x0 <= x3_x0;
          run.x1 <= x3_x1;
          run.l16 <= {x3_x0, 4'd0} + EDGE_BITS'(x3_left_e) - EDGE_BITS'(8);
          run.r16 <= {(X_BITS + 1)'(x3_x1) + 1'b1, 4'd0} + EDGE_BITS'(x3_right_e) - EDGE_BITS'(8);
          run.area <= RUN_AREA_BITS'(x3_x1 - x3_x0) + 1'b1;
          run.sum_w <= x3_fold_w + RUN_SUM_W_BITS'(x3_w);
          run.sum_wx <= x3_fold_wx + RUN_SUM_WX_BITS'({PRODUCT_BITS'(x3_beat) * PRODUCT_BITS'(x3_w), 4'd0})
                        + RUN_SUM_WX_BITS'(x3_wi);
          run.contact <= x3_contact;
          run.first <= x3_first;
          run.last <= x3_last;
        end
      end
    end
  end

  assign idle = ~i1_valid & ~i2_valid & ~read_stall & ~slot1_valid & ~slot2_valid & (fill == '0)
              & ~x2_valid & ~x3_valid & ~run_valid;

  // checks
  a_words: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !i2_valid || (32'(word_count) + 32'(slot2_valid) >= ((i2_row_last && i2_beat == '1) ? 1 : 2)));
  a_words_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(word_count) + 32'(slot2_valid) <= WORDS);
  a_fold_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !fold_push || fold_fill != (FOLD_PTR_BITS + 1)'(FOLDS));
  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !write || fill != FILL_BITS'(DEPTH));
  a_fold_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !i2_valid || fold_open == i2_open);
  a_frame_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !take || !lane_frame_last || lane_row_last);
  a_bist_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !bist_hold || !take);

endmodule
