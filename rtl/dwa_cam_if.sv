// Camera port: a two-entry input buffer, so cam_ready comes from a flop, and the framing of
// beats into rows and frames. We count beats and rows ourselves, take the tags from each row's
// first beat and sample the frame configuration at each frame start. A row's last beat waits
// in the output register until the next row's first beat shows whether the frame goes on,
// because a frame also ends when a row arrives with another frame tag.
module dwa_cam_if (
  input  logic clk,
  input  logic rst_n,

  input  logic cam_valid,
  output logic cam_ready,
  input  logic [159:0] cam_pixels,
  input  logic [15:0] cam_frame,
  input  logic [10:0] cam_row,
  input  logic [15:0] cam_delay,
  input  logic cam_last,

  input  logic enable,
  input  logic stall,
  input  logic frame_gate,
  output logic frame_boundary_idle,
  output logic frame_active,

  input  logic [9:0] cfg_threshold,
  input  logic cfg_pol,
  input  logic [10:0] cfg_rows,
  input  logic cfg_bank,

  output logic beat_valid,
  input  logic beat_ready,
  output dwa_pkg::beat_t beat,
  output logic [9:0] beat_threshold,
  output logic beat_pol,
  output logic beat_bank,

  output logic frame_info_valid,
  input  logic frame_info_ready,
  output dwa_pkg::frame_info_t frame_info,

  output logic short_row_event,
  output logic long_row_event,
  output logic mistag_event,
  output logic frame_end_event
);

  import dwa_pkg::*;

  typedef struct packed {
    logic [159:0] pixels;
    logic [15:0] frame;
    logic [10:0] row;
    logic [15:0] delay;
    logic last;
  } cam_word_t;

  // input buffer
  cam_word_t incoming;
  cam_word_t head;
  cam_word_t spare;
  logic head_valid;
  logic spare_valid;
  logic push;
  logic pop;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  // framing state
  logic frame_open;
  logic frame_open_next;
  logic discarding;
  logic [BEAT_BITS-1:0] beat_count;
  logic [Y_BITS-1:0] row_y;
  logic [Y_BITS-1:0] last_row;
  logic [15:0] frame_tag;
  logic [15:0] delay_tag;
  logic [9:0] threshold;
  logic pol;
  logic bank;
  logic [7:0] short_count;
  logic [7:0] long_count;
  logic [7:0] mistag_count;

  // output register
  beat_t held;
  logic held_valid;
  logic held_pending;
  logic [9:0] held_threshold;
  logic held_pol;
  logic held_bank;

  logic row_first;
  logic tag_change;
  logic new_frame;
  logic early_end;
  logic gated;
  logic want_frame;
  logic early_ready;
  logic early_go;
  logic frame_go;
  logic discard_go;
  logic beat_fire;
  logic held_free;
  logic last_beat;
  logic normal_end;
  logic short_row;
  logic long_row;
  logic mistag;
  logic [Y_BITS-1:0] next_y;
  logic [Y_BITS-1:0] next_last_row;
  logic [15:0] next_frame_tag;
  logic [15:0] next_delay_tag;
  logic [9:0] next_threshold;
  logic next_pol;
  logic next_bank;
  logic [7:0] next_short_count;
  logic [7:0] next_long_count;
  logic [7:0] next_mistag_count;
  beat_t framed;

  function automatic logic [7:0] count_up(input logic [7:0] count, input logic restart, input logic event_seen);
    logic [7:0] base;
    base = restart ? 8'd0 : count;
    if (event_seen && base != 8'hFF) begin
      base = base + 8'd1;
    end
    return base;
  endfunction

  // input buffer
  assign incoming = '{pixels: cam_pixels, frame: cam_frame, row: cam_row, delay: cam_delay, last: cam_last};
  assign push = cam_valid & cam_ready;
  assign head_load = pop | (push & ~head_valid);
  assign spare_load = push & (pop ? spare_valid : head_valid);
  assign head_valid_next = pop ? (spare_valid | push) : (head_valid | push);
  assign spare_valid_next = pop ? (spare_valid & push) : (spare_valid | (head_valid & push));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      cam_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      cam_ready <= ~spare_valid_next & enable & ~stall & ~(frame_gate & ~frame_open_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_load) begin
      head <= (pop & spare_valid) ? spare : incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare <= '0;
    end else if (spare_load) begin
      spare <= incoming;
    end
  end

  // framing decisions for the head beat
  assign row_first = (beat_count == '0);
  assign tag_change = (head.frame != frame_tag);
  assign new_frame = ~frame_open | tag_change;
  assign early_end = head_valid & ~discarding & row_first & frame_open & tag_change;
  assign gated = head_valid & ~discarding & row_first & ~frame_open & frame_gate;
  assign want_frame = head_valid & ~discarding & ~early_end & ~gated;
  assign discard_go = head_valid & discarding;

  assign next_y = ~row_first ? row_y : (new_frame ? '0 : row_y + 1'b1);
  assign next_last_row = (row_first & new_frame) ? cfg_rows - 1'b1 : last_row;
  assign next_frame_tag = (row_first & new_frame) ? head.frame : frame_tag;
  assign next_delay_tag = (row_first & new_frame) ? head.delay : delay_tag;
  assign next_threshold = (row_first & new_frame) ? cfg_threshold : threshold;
  assign next_pol = (row_first & new_frame) ? cfg_pol : pol;
  assign next_bank = (row_first & new_frame) ? cfg_bank : bank;

  assign last_beat = head.last | (&beat_count);
  assign normal_end = last_beat & (next_y == next_last_row);
  assign short_row = head.last & ~(&beat_count);
  assign long_row = ~head.last & (&beat_count);
  assign mistag = row_first & (head.row != next_y);

  assign next_short_count = count_up(short_count, row_first & new_frame, short_row);
  assign next_long_count = count_up(long_count, row_first & new_frame, long_row);
  assign next_mistag_count = count_up(mistag_count, row_first & new_frame, mistag);

  // A pending row end is released once the next row's first beat is at the head. With a new
  // tag there it leaves as the frame's last beat, together with the frame record.
  assign beat_valid = held_valid & (~held_pending | (head_valid & ~discarding & (~tag_change | frame_info_ready)));
  assign beat_fire = beat_valid & beat_ready;
  assign held_free = ~held_valid | beat_fire;

  assign early_ready = early_end & (~held_valid | (held_pending & beat_ready));
  assign early_go = early_ready & frame_info_ready;
  assign frame_info_valid = early_ready | (want_frame & held_free & normal_end);
  assign frame_go = want_frame & held_free & (~normal_end | frame_info_ready);
  assign pop = frame_go | discard_go;
  assign frame_open_next = frame_go ? ~normal_end : (frame_open & ~early_go);

  always_comb begin
    beat = held;
    beat.frame_last = held.frame_last | (held_pending & tag_change);
  end

  assign beat_threshold = held_threshold;
  assign beat_pol = held_pol;
  assign beat_bank = held_bank;

  always_comb begin
    if (early_end) begin
      frame_info.short_frame = 1'b1;
      frame_info.frame = frame_tag;
      frame_info.delay = delay_tag;
      frame_info.rows = {1'b0, row_y} + 1'b1;
      frame_info.short_rows = short_count;
      frame_info.long_rows = long_count;
      frame_info.mistag_rows = mistag_count;
    end else begin
      frame_info.short_frame = 1'b0;
      frame_info.frame = next_frame_tag;
      frame_info.delay = next_delay_tag;
      frame_info.rows = {1'b0, next_y} + 1'b1;
      frame_info.short_rows = next_short_count;
      frame_info.long_rows = next_long_count;
      frame_info.mistag_rows = next_mistag_count;
    end
  end

  always_comb begin
    framed.pixels = head.pixels;
    framed.beat = beat_count;
    framed.y = next_y;
    framed.row_first = row_first;
    framed.row_last = last_beat;
    framed.frame_first = row_first & new_frame;
    framed.frame_last = normal_end;
    framed.frame = next_frame_tag;
    framed.delay = next_delay_tag;
  end

  // framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      discarding <= 1'b0;
      beat_count <= '0;
      row_y <= '0;
      last_row <= '0;
      frame_tag <= '0;
      delay_tag <= '0;
      threshold <= '0;
      pol <= 1'b0;
      bank <= 1'b0;
      short_count <= '0;
      long_count <= '0;
      mistag_count <= '0;
    end else begin
      frame_open <= frame_open_next;
      if (discard_go && head.last) begin
        discarding <= 1'b0;
      end
      if (frame_go) begin
        discarding <= long_row;
        beat_count <= last_beat ? '0 : beat_count + 1'b1;
        row_y <= next_y;
        last_row <= next_last_row;
        frame_tag <= next_frame_tag;
        delay_tag <= next_delay_tag;
        threshold <= next_threshold;
        pol <= next_pol;
        bank <= next_bank;
        short_count <= next_short_count;
        long_count <= next_long_count;
        mistag_count <= next_mistag_count;
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_pending <= 1'b0;
    end else if (frame_go) begin
      held_valid <= 1'b1;
      held_pending <= last_beat & ~normal_end;
    end else if (beat_fire) begin
      held_valid <= 1'b0;
      held_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_threshold <= '0;
      held_pol <= 1'b0;
      held_bank <= 1'b0;
    end else if (frame_go) begin
      held <= framed;
      held_threshold <= next_threshold;
      held_pol <= next_pol;
      held_bank <= next_bank;
    end
  end

  // status and events
  assign frame_active = frame_open;
  assign frame_boundary_idle = frame_gate & ~frame_open & ~held_valid;
  assign short_row_event = frame_go & short_row;
  assign long_row_event = frame_go & long_row;
  assign mistag_event = frame_go & mistag;
  assign frame_end_event = frame_info_valid & frame_info_ready;

  // an early frame end always finds the previous row's last beat waiting
  a_early_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !early_end || (held_valid && held_pending));
  a_spare_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || !spare_valid);

endmodule
