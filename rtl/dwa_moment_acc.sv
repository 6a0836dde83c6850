// Moment store: one 192-bit record per label, updated by the labeler's commands.
// Every command takes one slot of a seven-stage read-modify-write (a merge takes two: the
// absorbed record, then the root). The plain fields and the chord are final after stage 2,
// sum_w2 only after stage 5 because it needs the squared chords, so a read picks up every
// write still in flight at stage 2 for the plain fields and at stages 4 and 5 for sum_w2 and
// sat (stage 5 takes only the write one slot ahead). Closed records are read beside the
// commands, in cycles whose slot does not read, and queue for the drop assigner.
module dwa_moment_acc
  import dwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  mom_cmd_t cmd,

  input  logic close_valid,
  output logic close_ready,
  input  close_t close,

  output logic blob_valid,
  input  logic blob_ready,
  output blob_t blob,

  input  bist_req_t bist_req,
  input  logic bist_hold,
  output logic idle,
  output logic [6*32-1:0] bist_dout
);

  localparam int W2_WIDE = 28;
  localparam int SQ_BITS = 13;
  localparam int OUT_DEPTH = 4;

  typedef enum logic [2:0] {
    K_NEW,
    K_ADD,
    K_FLAG,
    K_MSRC,
    K_MDST
  } kind_e;

  // run data and bookkeeping carried by a slot
  typedef struct packed {
    kind_e kind;
    logic writes;
    logic [LABEL_BITS-1:0] addr;
    logic [Y_BITS-1:0] y;
    logic [EDGE_BITS-1:0] l16;
    logic [EDGE_BITS-1:0] r16;
    logic [RUN_AREA_BITS-1:0] area;
    logic [RUN_SUM_W_BITS-1:0] sum_w;
    logic [RUN_SUM_WX_BITS-1:0] sum_wx;
  } slot_t;

  // saturating helpers
  function automatic logic [AREA_BITS:0] add_area(logic [AREA_BITS-1:0] a, logic [AREA_BITS-1:0] b);
    logic [AREA_BITS:0] s;
    s = {1'b0, a} + {1'b0, b};
    if (s[AREA_BITS]) s = {1'b1, {AREA_BITS{1'b1}}};
    return s;
  endfunction

  function automatic logic [SUM_W_BITS:0] add_w(logic [SUM_W_BITS-1:0] a, logic [SUM_W_BITS-1:0] b);
    logic [SUM_W_BITS:0] s;
    s = {1'b0, a} + {1'b0, b};
    if (s[SUM_W_BITS]) s = {1'b1, {SUM_W_BITS{1'b1}}};
    return s;
  endfunction

  function automatic logic [SUM_WX_BITS:0] add_wx(logic [SUM_WX_BITS-1:0] a, logic [SUM_WX_BITS-1:0] b);
    logic [SUM_WX_BITS:0] s;
    s = {1'b0, a} + {1'b0, b};
    if (s[SUM_WX_BITS]) s = {1'b1, {SUM_WX_BITS{1'b1}}};
    return s;
  endfunction

  function automatic logic [EDGE_BITS-1:0] width16(logic [EDGE_BITS-1:0] l, logic [EDGE_BITS-1:0] r);
    return (r > l) ? r - l : '0;
  endfunction

  // macros
  logic rd_en;
  logic [LABEL_BITS-1:0] rd_addr;
  logic [6*32-1:0] rd_data;
  logic wr_en;
  logic [LABEL_BITS-1:0] wr_addr;
  logic [6*32-1:0] wr_data;

  for (genvar m = 0; m < 6; m++) begin : g_mem
    dwa_sram_2p512x32 u_mem (
      .clk(clk),
      .scan_en(scan_en),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data[32*m +: 32]),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data[32*m +: 32]),
      .bist_req(bist_req)
    );
  end

  assign bist_dout = rd_data;

  // command skid buffer
  // The two entries stay in place and a pointer picks the head, so a pop moves no data and
  // the issue decision drives only the pointer.
  mom_cmd_t in_q [2];
  logic [1:0] in_count;
  logic in_wr;
  logic in_rd;
  logic in_pop;
  logic in_push;

  assign cmd_ready = (in_count != 2'd2) && !bist_hold;
  assign in_push = cmd_valid && cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
      in_wr <= 1'b0;
      in_rd <= 1'b0;
    end else begin
      in_count <= in_count + {1'b0, in_push} - {1'b0, in_pop};
      if (in_push) in_wr <= !in_wr;
      if (in_pop) in_rd <= !in_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) in_q[in_wr] <= cmd;
  end

  // stage 0: issue
  mom_cmd_t head;
  logic merge_second;
  logic out_credit;
  logic issue;
  slot_t s0;

  assign head = in_q[in_rd];
  assign issue = in_count != 2'd0 && !bist_hold;

  assign in_pop = issue && (head.op != MOM_MERGE || merge_second);

  always_comb begin
    s0.writes = 1'b1;
    s0.addr = head.dst;
    s0.kind = K_ADD;
    case (head.op)
      MOM_NEW: s0.kind = K_NEW;
      MOM_ADD: s0.kind = K_ADD;
      MOM_FLAG: s0.kind = K_FLAG;
      default: s0.kind = merge_second ? K_MDST : K_MSRC;
    endcase
    if (head.op == MOM_MERGE && !merge_second) s0.addr = head.src;
    if (s0.kind == K_MSRC) s0.writes = 1'b0;
    s0.y = head.y;
    s0.l16 = head.l16;
    s0.r16 = head.r16;
    s0.area = head.area;
    s0.sum_w = head.sum_w;
    s0.sum_wx = head.sum_wx;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) merge_second <= 1'b0;
    else if (issue && head.op == MOM_MERGE) merge_second <= !merge_second;
  end

  // pipeline registers
  logic [6:1] v;
  slot_t sl [6:1];
  logic [3:1] hv;
  logic [LABEL_BITS-1:0] ha [3:1];

  // A closed record is read when the command slot leaves the read port free. Its label gets
  // no command after its closure, but any write still in flight to it is waited for.
  logic main_read;
  logic close_hazard;
  logic close_read;
  logic side_issue;

  assign main_read = issue && head.op != MOM_NEW;

  always_comb begin
    close_hazard = issue && s0.writes && s0.addr == close.label;
    for (int i = 1; i <= 6; i++) begin
      if (v[i] && sl[i].writes && sl[i].addr == close.label) close_hazard = 1'b1;
    end
    for (int i = 1; i <= 3; i++) begin
      if (hv[i] && ha[i] == close.label) close_hazard = 1'b1;
    end
  end

  assign close_read = !close.frame_end && !main_read && !close_hazard;
  assign side_issue = close_valid && !bist_hold && out_credit && (close.frame_end || close_read);
  assign close_ready = side_issue;

  assign rd_en = main_read || (side_issue && !close.frame_end);
  assign rd_addr = main_read ? s0.addr : close.label;

  moment_t rec3;
  moment_t rec4;
  moment_t rec5;
  moment_t rec6;
  logic [6*32-1:0] rdq;

  // write history: h[1] wrote last cycle
  moment_t hrec1;
  moment_t hrec2;
  logic [SUM_W2_BITS-1:0] hw2 [4:3];
  logic [4:3] hsat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v <= '0;
      hv <= '0;
    end else begin
      v <= {v[5:1], issue};
      hv <= {hv[2:1], v[6] && sl[6].writes};
    end
  end

  // Read data lands straight in a register with no enable, because the macros' access takes
  // most of the cycle. The macros hold their outputs between reads, so the register keeps
  // the last read as before.
  always_ff @(posedge clk) begin
    rdq <= rd_data;
  end

  always_ff @(posedge clk) begin
    sl[1] <= s0;
    for (int i = 2; i <= 6; i++) sl[i] <= sl[i-1];
    ha[1] <= sl[6].addr;
    hrec1 <= rec6;
    hrec2 <= hrec1;
    for (int i = 2; i <= 3; i++) ha[i] <= ha[i-1];
    hw2[3] <= hrec2.sum_w2;
    hsat[3] <= hrec2.sat;
    hw2[4] <= hw2[3];
    hsat[4] <= hsat[3];
  end

  // stage 1: weighted row sum and the forwarding choice for stage 2
  logic [SUM_WY_BITS-1:0] wy2;
  logic [6:0] fwd2_next;

  always_comb begin
    logic [5:0] hit;
    hit[0] = v[2] && sl[2].writes && sl[2].addr == sl[1].addr;
    hit[1] = v[3] && sl[3].writes && sl[3].addr == sl[1].addr;
    hit[2] = v[4] && sl[4].writes && sl[4].addr == sl[1].addr;
    hit[3] = v[5] && sl[5].writes && sl[5].addr == sl[1].addr;
    hit[4] = v[6] && sl[6].writes && sl[6].addr == sl[1].addr;
    hit[5] = hv[1] && ha[1] == sl[1].addr;
    fwd2_next = '0;
    if (hit[0]) fwd2_next[0] = 1'b1;
    else if (hit[1]) fwd2_next[1] = 1'b1;
    else if (hit[2]) fwd2_next[2] = 1'b1;
    else if (hit[3]) fwd2_next[3] = 1'b1;
    else if (hit[4]) fwd2_next[4] = 1'b1;
    else if (hit[5]) fwd2_next[5] = 1'b1;
    else fwd2_next[6] = 1'b1;
  end

  // The kind of the slot entering stage 2 is decoded here, because its selects fan out to
  // every field of the record.
  logic is_new2;
  logic is_add2;
  logic merge2;
  logic is_flag2;

  // The forwarding choice is kept once per group of fields, so each copy drives a quarter
  // of the record's multiplexer.
  logic [6:0] fwd2 [4];

  always_ff @(posedge clk) begin
    wy2 <= SUM_WY_BITS'(sl[1].sum_w) * SUM_WY_BITS'(sl[1].y);
    for (int i = 0; i < 4; i++) fwd2[i] <= fwd2_next;
    is_new2 <= sl[1].kind == K_NEW;
    is_add2 <= sl[1].kind == K_ADD;
    merge2 <= sl[1].kind == K_MDST;
    is_flag2 <= sl[1].kind == K_FLAG;
  end

  // stage 2: plain fields and the chord
  moment_t old2;
  moment_t new2;
  logic [EDGE_BITS-1:0] wn2;
  logic [SQ_BITS-1:0] wo2;
  logic [SQ_BITS-1:0] wb2;
  logic sub_o2;
  logic sub_b2;

  function automatic moment_t pick(input logic [6:0] select, input moment_t r3, input moment_t r4,
                                    input moment_t r5, input moment_t r6, input moment_t h1,
                                    input moment_t h2, input moment_t rd);
    return (r3 & {$bits(moment_t){select[0]}}) |
           (r4 & {$bits(moment_t){select[1]}}) |
           (r5 & {$bits(moment_t){select[2]}}) |
           (r6 & {$bits(moment_t){select[3]}}) |
           (h1 & {$bits(moment_t){select[4]}}) |
           (h2 & {$bits(moment_t){select[5]}}) |
           (rd & {$bits(moment_t){select[6]}});
  endfunction

  always_comb begin
    moment_t rd_rec;
    /* verilator lint_off UNUSEDSIGNAL */
    moment_t old_a;
    moment_t old_b;
    moment_t old_c;
    /* verilator lint_on UNUSEDSIGNAL */
    moment_t old_d;
    rd_rec = moment_t'(rdq);
    old_a = pick(fwd2[0], rec3, rec4, rec5, rec6, hrec1, hrec2, rd_rec);
    old_b = pick(fwd2[1], rec3, rec4, rec5, rec6, hrec1, hrec2, rd_rec);
    old_c = pick(fwd2[2], rec3, rec4, rec5, rec6, hrec1, hrec2, rd_rec);
    old_d = pick(fwd2[3], rec3, rec4, rec5, rec6, hrec1, hrec2, rd_rec);
    old2 = old_d;
    old2.area = old_a.area;
    old2.sum_w = old_a.sum_w;
    old2.sum_wx = old_b.sum_wx;
    old2.sum_wy = old_c.sum_wy;
  end

  // second operand: the run, or the absorbed record one slot ahead
  logic [AREA_BITS-1:0] b_area;
  logic [SUM_W_BITS-1:0] b_w;
  logic [SUM_WX_BITS-1:0] b_wx;
  logic [SUM_WY_BITS-1:0] b_wy;
  logic [EDGE_BITS-1:0] b_l;
  logic [EDGE_BITS-1:0] b_r;
  logic [Y_BITS-1:0] b_ymin;
  logic [Y_BITS-1:0] b_ymax;

  assign b_area = merge2 ? rec3.area : AREA_BITS'(sl[2].area);
  assign b_w = merge2 ? rec3.sum_w : SUM_W_BITS'(sl[2].sum_w);
  assign b_wx = merge2 ? rec3.sum_wx : sl[2].sum_wx;
  assign b_wy = merge2 ? rec3.sum_wy : wy2;
  assign b_l = merge2 ? rec3.chord_l16 : sl[2].l16;
  assign b_r = merge2 ? rec3.chord_r16 : sl[2].r16;
  assign b_ymin = merge2 ? rec3.ymin : sl[2].y;
  assign b_ymax = merge2 ? rec3.ymax : sl[2].y;

  always_comb begin
    logic [AREA_BITS:0] area_s;
    logic [SUM_W_BITS:0] w_s;
    logic [SUM_WX_BITS:0] wx_s;
    logic [SUM_WY_BITS:0] wy_s;
    logic same_row;
    logic newer_b;
    logic b_left;
    logic b_right;
    logic [EDGE_BITS-1:0] comb_l;
    logic [EDGE_BITS-1:0] comb_r;
    logic [EDGE_BITS-1:0] wa;
    logic [EDGE_BITS-1:0] wb;
    logic [EDGE_BITS-1:0] wab;
    logic [EDGE_BITS-1:0] wba;
    logic [EDGE_BITS-1:0] wc;
    area_s = add_area(old2.area, b_area);
    w_s = add_w(old2.sum_w, b_w);
    wx_s = add_wx(old2.sum_wx, b_wx);
    wy_s = add_wx(old2.sum_wy, b_wy);
    same_row = old2.ymax == sl[2].y && b_ymax == sl[2].y;
    newer_b = b_ymax > old2.ymax;
    b_left = b_l < old2.chord_l16;
    b_right = b_r > old2.chord_r16;
    comb_l = b_left ? b_l : old2.chord_l16;
    comb_r = b_right ? b_r : old2.chord_r16;
    // combined width from four differences taken side by side
    wa = old2.chord_r16 - old2.chord_l16;
    wb = b_r - b_l;
    wab = old2.chord_r16 - b_l;
    wba = b_r - old2.chord_l16;
    if (b_right) wc = b_left ? wb : wba;
    else wc = b_left ? wab : wa;
    new2 = old2;
    wn2 = '0;
    wo2 = '0;
    wb2 = '0;
    sub_o2 = 1'b0;
    sub_b2 = 1'b0;
    if (is_new2) begin
      new2.area = b_area;
      new2.sum_w = b_w;
      new2.sum_wx = b_wx;
      new2.sum_wy = b_wy;
      new2.sum_w2 = '0;
      new2.chord_l16 = b_l;
      new2.chord_r16 = b_r;
      new2.ymin = sl[2].y;
      new2.ymax = sl[2].y;
      new2.sat = 1'b0;
      new2.ovf = 1'b0;
      wn2 = wb;
    end else if (is_add2 || merge2) begin
      new2.area = area_s[AREA_BITS-1:0];
      new2.sum_w = w_s[SUM_W_BITS-1:0];
      new2.sum_wx = wx_s[SUM_WX_BITS-1:0];
      new2.sum_wy = wy_s[SUM_WY_BITS-1:0];
      new2.ymin = (b_ymin < old2.ymin) ? b_ymin : old2.ymin;
      new2.ymax = newer_b ? b_ymax : old2.ymax;
      new2.sat = old2.sat | (merge2 & rec3.sat) | area_s[AREA_BITS] | w_s[SUM_W_BITS] | wx_s[SUM_WX_BITS] | wy_s[SUM_WY_BITS];
      new2.ovf = old2.ovf | (merge2 & rec3.ovf);
      if (same_row) begin
        new2.chord_l16 = comb_l;
        new2.chord_r16 = comb_r;
        wn2 = wc;
        wo2 = wa[SQ_BITS-1:0];
        wb2 = wb[SQ_BITS-1:0];
        sub_o2 = 1'b1;
        sub_b2 = merge2;
      end else if (!merge2 || newer_b) begin
        new2.chord_l16 = b_l;
        new2.chord_r16 = b_r;
        wn2 = wb;
      end
    end else if (is_flag2) begin
      new2.ovf = 1'b1;
    end
  end

  logic [EDGE_BITS-1:0] wn3;
  logic [SQ_BITS-1:0] wo3;
  logic [SQ_BITS-1:0] wb3;
  logic sub_o3;
  logic sub_b3;
  logic add_n3;

  always_ff @(posedge clk) begin
    rec3 <= new2;
    wn3 <= wn2;
    wo3 <= wo2;
    wb3 <= wb2;
    sub_o3 <= sub_o2;
    sub_b3 <= sub_b2;
    add_n3 <= is_new2 || is_add2 || sub_b2;
  end

  // stage 3: squared chords, and the forwarding choice for stage 5
  // A chord of 8192 or more (512 px) squares past the top of sum_w2, and the new chord is never
  // narrower than the ones it replaces, so only its overflow is kept and the squares use 13 bits.
  logic [2*SQ_BITS-1:0] sqn4;
  logic [2*SQ_BITS-1:0] sqo4;
  logic [2*SQ_BITS-1:0] sqb4;
  logic wide4;
  logic [5:0] fwd4;
  logic [5:0] fwd4_next;
  logic new4;
  logic merge4;

  // The writes compared here are those that stand one stage further on when this slot
  // reaches stage 4, so the choice is ready as a register there.
  always_comb begin
    logic [5:0] hit;
    hit[0] = v[4] && sl[4].writes && sl[4].addr == sl[3].addr;
    hit[1] = v[5] && sl[5].writes && sl[5].addr == sl[3].addr;
    hit[2] = v[6] && sl[6].writes && sl[6].addr == sl[3].addr;
    hit[3] = hv[1] && ha[1] == sl[3].addr;
    hit[4] = hv[2] && ha[2] == sl[3].addr;
    hit[5] = hv[3] && ha[3] == sl[3].addr;
    fwd4_next = '0;
    if (hit[0]) fwd4_next[0] = 1'b1;
    else if (hit[1]) fwd4_next[1] = 1'b1;
    else if (hit[2]) fwd4_next[2] = 1'b1;
    else if (hit[3]) fwd4_next[3] = 1'b1;
    else if (hit[4]) fwd4_next[4] = 1'b1;
    else if (hit[5]) fwd4_next[5] = 1'b1;
  end

  always_ff @(posedge clk) begin
    rec4 <= rec3;
    sqn4 <= add_n3 ? wn3[SQ_BITS-1:0] * wn3[SQ_BITS-1:0] : '0;
    sqo4 <= sub_o3 ? wo3 * wo3 : '0;
    sqb4 <= sub_b3 ? wb3 * wb3 : '0;
    wide4 <= add_n3 && wn3[EDGE_BITS-1:SQ_BITS] != '0;
    fwd4 <= fwd4_next;
    new4 <= sl[3].kind == K_NEW;
    merge4 <= sl[3].kind == K_MDST;
  end

  // stage 4: change of sum_w2
  // Only the write one slot ahead is left to stage 5, because its sum_w2 is final just in time.
  // Every older source is already known here, so its sum_w2 is added to the change now.
  logic [SUM_W2_BITS-1:0] far_base;
  logic far_sat;
  logic signed [W2_WIDE:0] delta4;
  logic signed [W2_WIDE:0] delta5;
  logic near5;
  logic merge5;
  logic signed [W2_WIDE+1:0] far5;
  logic far_sat5;
  logic wide5;

  // older sources, as they will stand in stage 5
  always_comb begin
    far_base = rec4.sum_w2;
    far_sat = 1'b0;
    if (fwd4[1]) begin
      far_base = rec6.sum_w2;
      far_sat = rec6.sat;
    end
    if (fwd4[2]) begin
      far_base = hrec1.sum_w2;
      far_sat = hrec1.sat;
    end
    if (fwd4[3]) begin
      far_base = hrec2.sum_w2;
      far_sat = hrec2.sat;
    end
    if (fwd4[4]) begin
      far_base = hw2[3];
      far_sat = hsat[3];
    end
    if (fwd4[5]) begin
      far_base = hw2[4];
      far_sat = hsat[4];
    end
    if (new4) begin
      far_base = '0;
      far_sat = 1'b0;
    end
    delta4 = $signed({3'b000, sqn4}) - $signed({3'b000, sqo4}) - $signed({3'b000, sqb4});
  end

  always_ff @(posedge clk) begin
    rec5 <= rec4;
    delta5 <= delta4;
    near5 <= fwd4[0] && !new4;
    merge5 <= merge4;
    far5 <= $signed({{(W2_WIDE+2-SUM_W2_BITS){1'b0}}, far_base}) + delta4;
    far_sat5 <= far_sat;
    wide5 <= wide4;
  end

  // stage 5: sum_w2 and sat
  // The absorbed record one slot ahead of a merge never writes, so a merge never forwards
  // from rec6 and near5 and merge5 are never both set.
  moment_t fin5;

  always_comb begin
    logic [SUM_W2_BITS-1:0] ahead;
    logic signed [W2_WIDE+1:0] total;
    ahead = (near5 || merge5) ? rec6.sum_w2 : '0;
    total = $signed({{(W2_WIDE+2-SUM_W2_BITS){1'b0}}, ahead}) +
            (near5 ? (W2_WIDE+2)'(delta5) : far5);
    fin5 = rec5;
    fin5.sat = rec5.sat | (near5 ? rec6.sat : far_sat5) | (merge5 & rec6.sat);
    if (total < 0) begin
      fin5.sum_w2 = '0;
      fin5.sat = 1'b1;
    end else if (wide5 || total > $signed((W2_WIDE+2)'({SUM_W2_BITS{1'b1}}))) begin
      fin5.sum_w2 = '1;
      fin5.sat = 1'b1;
    end else begin
      fin5.sum_w2 = total[SUM_W2_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    rec6 <= fin5;
  end

  // stage 6: write back, and closed records out
  assign wr_en = v[6] && sl[6].writes && !bist_hold;
  assign wr_addr = sl[6].addr;
  assign wr_data = rec6;

  // closed records and frame-end marks, in queue order
  logic [2:1] side_v;
  close_t side [2:1];
  blob_t out_q [OUT_DEPTH];
  logic [2:0] out_count;
  logic [1:0] side_inflight;
  logic out_push;
  logic out_pop;
  blob_t out_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) side_v <= '0;
    else side_v <= {side_v[1], side_issue};
  end

  always_ff @(posedge clk) begin
    side[1] <= close;
    side[2] <= side[1];
  end

  assign out_push = side_v[2];
  assign out_pop = blob_valid && blob_ready;
  assign blob_valid = out_count != '0;
  assign blob = out_q[0];
  assign out_credit = ({1'b0, out_count} + {2'b0, side_inflight}) < 4'(OUT_DEPTH);

  always_comb begin
    moment_t record;
    record = moment_t'(rdq);
    out_new.frame_end = side[2].frame_end;
    out_new.last_row = side[2].last_row;
    out_new.label = side[2].label;
    out_new.unlabeled = side[2].unlabeled;
    out_new.record = side[2].frame_end ? '0 : record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      side_inflight <= '0;
    end else begin
      out_count <= out_count + {2'b0, out_push} - {2'b0, out_pop};
      side_inflight <= side_inflight + {1'b0, side_issue} - {1'b0, out_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_pop && i < OUT_DEPTH - 1) out_q[i] <= out_q[i + 1];
      if (out_push && out_count - {2'b0, out_pop} == 3'(i)) out_q[i] <= out_new;
    end
  end

  assign idle = in_count == 2'd0 && v == '0 && out_count == '0 && side_v == '0;

  // checks
  /* verilator lint_off SYNCASYNCNET */
  a_bist_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(bist_hold) |-> idle);
  a_out_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_push |-> (out_count != 3'(OUT_DEPTH) || out_pop));
  /* verilator lint_on SYNCASYNCNET */

endmodule
