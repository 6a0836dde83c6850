// Widths and inter-unit records shared by the CAVERN-DWA units
package dwa_pkg;

  // frame geometry
  localparam int ROW_PIXELS = 2048;
  localparam int BEAT_PIXELS = 16;
  localparam int ROW_BEATS = ROW_PIXELS / BEAT_PIXELS;
  localparam int PIXEL_BITS = 10;
  localparam int X_BITS = 11;
  localparam int Y_BITS = 11;
  localparam int BEAT_BITS = 7;

  // labels and nozzles
  localparam int LABELS = 512;
  localparam int LABEL_BITS = 9;
  localparam int NOZZLES = 512;
  localparam int NOZZLE_BITS = 9;
  localparam int WINDOW_NOZZLES = 128;
  localparam logic [NOZZLE_BITS-1:0] NO_NOZZLE = 9'h1FF;

  // per-pixel and per-run widths
  localparam int WEIGHT_BITS = 11;
  localparam int EDGE_BITS = 16;
  localparam int RUN_AREA_BITS = 12;
  localparam int RUN_SUM_W_BITS = 22;
  localparam int RUN_SUM_WX_BITS = 33;

  // moment record fields, 192 bits in all
  localparam int AREA_BITS = 18;
  localparam int SUM_W_BITS = 26;
  localparam int SUM_WX_BITS = 33;
  localparam int SUM_WY_BITS = 33;
  localparam int SUM_W2_BITS = 26;

  // camera beat after framing, one per accepted 16-pixel beat
  typedef struct packed {
    logic [BEAT_PIXELS*PIXEL_BITS-1:0] pixels;
    logic [BEAT_BITS-1:0] beat;
    logic [Y_BITS-1:0] y;
    logic row_first;
    logic row_last;
    logic frame_first;
    logic frame_last;
    logic [15:0] frame;
    logic [15:0] delay;
  } beat_t;

  // runs of one row
  localparam int RUN_INDEX_BITS = 10;

  // per-pixel lane result
  typedef struct packed {
    logic fg;
    logic [WEIGHT_BITS-1:0] w;
    logic [3:0] e;
  } pixel_t;

  // one run, or a row end alone when token is set; first and last are the indices of the
  // previous row's runs that the run touches
  typedef struct packed {
    logic token;
    logic row_last;
    logic frame_last;
    logic [Y_BITS-1:0] y;
    logic [X_BITS-1:0] x0;
    logic [X_BITS-1:0] x1;
    logic [EDGE_BITS-1:0] l16;
    logic [EDGE_BITS-1:0] r16;
    logic [RUN_AREA_BITS-1:0] area;
    logic [RUN_SUM_W_BITS-1:0] sum_w;
    logic [RUN_SUM_WX_BITS-1:0] sum_wx;
    logic contact;
    logic [RUN_INDEX_BITS-1:0] first;
    logic [RUN_INDEX_BITS-1:0] last;
  } run_t;

  // frame bookkeeping carried with the row-end token of a frame's last row
  typedef struct packed {
    logic short_frame;
    logic [15:0] frame;
    logic [15:0] delay;
    logic [Y_BITS:0] rows;
    logic [7:0] short_rows;
    logic [7:0] long_rows;
    logic [7:0] mistag_rows;
  } frame_info_t;

  // moment record
  typedef struct packed {
    logic [AREA_BITS-1:0] area;
    logic [SUM_W_BITS-1:0] sum_w;
    logic [SUM_WX_BITS-1:0] sum_wx;
    logic [SUM_WY_BITS-1:0] sum_wy;
    logic [SUM_W2_BITS-1:0] sum_w2;
    logic [EDGE_BITS-1:0] chord_l16;
    logic [EDGE_BITS-1:0] chord_r16;
    logic [Y_BITS-1:0] ymin;
    logic [Y_BITS-1:0] ymax;
    logic sat;
    logic ovf;
  } moment_t;

  // moment store commands from the labeler
  typedef enum logic [1:0] {
    MOM_NEW = 2'd0,
    MOM_ADD = 2'd1,
    MOM_MERGE = 2'd2,
    MOM_FLAG = 2'd3
  } mom_op_e;

  typedef struct packed {
    mom_op_e op;
    logic [LABEL_BITS-1:0] dst;
    logic [LABEL_BITS-1:0] src;
    logic [Y_BITS-1:0] y;
    logic [EDGE_BITS-1:0] l16;
    logic [EDGE_BITS-1:0] r16;
    logic [RUN_AREA_BITS-1:0] area;
    logic [RUN_SUM_W_BITS-1:0] sum_w;
    logic [RUN_SUM_WX_BITS-1:0] sum_wx;
  } mom_cmd_t;

  // closure queue entry: a closed label, marked when its blob reached the frame's last row,
  // or a frame-end mark with the frame's count of unlabeled runs
  typedef struct packed {
    logic frame_end;
    logic [15:0] unlabeled;
    logic last_row;
    logic [LABEL_BITS-1:0] label;
  } close_t;

  // closed blob for the drop assigner, or a frame-end token
  typedef struct packed {
    logic frame_end;
    logic last_row;
    logic [LABEL_BITS-1:0] label;
    logic [15:0] unlabeled;
    moment_t record;
  } blob_t;

  // candidate update and frame commit for the trajectory unit
  typedef struct packed {
    logic commit;
    logic [NOZZLE_BITS-1:0] nozzle;
    logic [15:0] area;
    logic signed [11:0] xoff;
    logic signed [11:0] y;
    logic [17:0] volume;
    logic [9:0] t;
    logic t_valid;
  } traj_cmd_t;

  // memory BIST request, broadcast to every macro of a group; 2-port macros write
  // through port B and read through port A, single-port ones use their one port
  typedef struct packed {
    logic en;
    logic men;
    logic wen;
    logic ren;
    logic [8:0] addr;
    logic [63:0] din;
  } bist_req_t;

endpackage
