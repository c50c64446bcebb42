module spe_coef_intake #(
  parameter int MAC_LANES = 16
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           coef_valid,
  output logic           coef_ready,
  input  logic [31:0]    coef_hdr,
  input  logic [255:0]   coef_data,

  input  logic           pred_head_valid,
  input  logic [3:0]     pred_head_tag,
  output logic           pred_drop,
  output logic           fetch_push,
  output spe_pkg::blk_t  fetch_blk,
  input  logic           fetch_ready,

  output logic           bank_we,
  output logic           bank_wsel,
  output logic [5:0]     bank_waddr,
  output logic [255:0]   bank_wdata,
  input  logic           bank_release,
  input  logic           bank_release_sel,

  output logic           mac_in_valid,
  input  logic           mac_in_ready,
  output spe_pkg::blk_t  mac_in_blk,
  output spe_pkg::cand_t mac_in_cand,
  output logic           tg_in_valid,
  input  logic           tg_in_ready,
  output spe_pkg::blk_t  tg_in_blk,
  output spe_pkg::cand_t tg_in_cand,

  input  logic           walk_start,
  input  logic [7:0]     reads_left,
  input  logic           mac_hold,
  input  logic           tmpl_begin,

  input  logic [9:0]     admit_limit,
  output logic           evt_drop,
  output logic [1:0]     evt_error
);

  import spe_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    FILL
  } state_t;

  // pipeline figures, upper bounds: MAC take to residual beyond the MAC
  // cycles, template start to done beyond one word a chunk, the gap between
  // two walks
  localparam int MAC_PIPE = 14;
  localparam int TMPL_PIPE = 5;
  localparam int WALK_GAP = 2;

  // bounds for a pending block that its units have not taken yet, and for
  // its boundary words
  localparam int RANK_WAIT = 10;
  localparam int FETCH_WAIT = 8;
  localparam int SETTLE = 6;

  // first beat to walk start on an idle engine with the beats at full rate,
  // as measured
  function automatic int shape_front(input int lw, input int lh);
    case (4 * lh + lw)
      0: return 28;
      1: return 38;
      2: return 56;
      3: return 105;
      4: return 37;
      5: return 45;
      6: return 64;
      7: return 128;
      8: return 53;
      9: return 63;
      10: return 88;
      11: return 184;
      12: return 100;
      13: return 128;
      14: return 184;
      default: return 328;
    endcase
  endfunction

  function automatic int shape_beats(input int lw, input int lh);
    return ((4 << lw) * (4 << lh)) / 16;
  endfunction

  function automatic int shape_words(input int lw, input int lh);
    return ((4 << lw) + (4 << lh)) / 4;
  endfunction

  function automatic int shape_most(input int lw, input int lh);
    return (lw == 0 && lh == 0) ? 4 : MAX_CANDS;
  endfunction

  function automatic int shape_group_bits(input int lw, input int lh);
    int positions;
    positions = (4 << lw) + (4 << lh);
    return (positions <= 8) ? 3 : (positions <= 16) ? 2 : (positions <= 32) ? 1 : 0;
  endfunction

  function automatic int shape_boundary(input int lw, input int lh);
    int w;
    int h;
    w = 4 << lw;
    h = 4 << lh;
    if (w + h <= 16)
      return ((w > h) ? w : h) * (16 / MAC_LANES);
    return (((w + 15) / 16) * w + ((h + 15) / 16) * h) * (16 / MAC_LANES);
  endfunction

  function automatic int shape_mac(input int lw, input int lh);
    return 2 * shape_beats(lw, lh) * (16 / MAC_LANES) + shape_boundary(lw, lh);
  endfunction

  function automatic int shape_reads(input int lw, input int lh, input int n);
    int gbits;
    gbits = shape_group_bits(lw, lh);
    if (n == 0)
      return 0;
    if (gbits > n - 1)
      gbits = n - 1;
    return gbits + (1 << (n - 1 - gbits));
  endfunction

  function automatic int shape_tmpl(input int lw, input int lh, input int n);
    return n * shape_words(lw, lh) + TMPL_PIPE;
  endfunction

  // how long after the front block can start a block's own units need: its
  // templates, its residual, and its residual and boundary words behind the
  // front block's
  function automatic int shape_behind(input int lw, input int lh);
    int need;
    int after;
    need = shape_tmpl(lw, lh, shape_most(lw, lh));
    if (shape_mac(lw, lh) + MAC_PIPE > need)
      need = shape_mac(lw, lh) + MAC_PIPE;
    after = 2 + shape_boundary(lw, lh) + MAC_PIPE;
    if (2 + shape_words(lw, lh) + FETCH_WAIT > after)
      after = 2 + shape_words(lw, lh) + FETCH_WAIT;
    return (WALK_GAP + after > need) ? WALK_GAP + after : need;
  endfunction

  // per shape, indexed by {lh, lw}
  logic [8:0] mac_time_of [16];
  logic [4:0] words_of [16];
  logic [3:0] most_of [16];
  logic [1:0] group_bits_of [16];

  for (genvar shape = 0; shape < 16; shape++) begin : g_figure
    assign mac_time_of[shape] = 9'(shape_mac(shape % 4, shape / 4) + MAC_PIPE);
    assign words_of[shape] = 5'(shape_words(shape % 4, shape / 4));
    assign most_of[shape] = 4'(shape_most(shape % 4, shape / 4));
    assign group_bits_of[shape] = 2'(shape_group_bits(shape % 4, shape / 4));
  end

  // walk reads of a block with n candidates
  function automatic logic [7:0] reads_of(input logic [1:0] group_bits, input logic [3:0] n);
    logic [1:0] gbits;
    if (n == 4'd0)
      return 8'd0;
    gbits = (4'(group_bits) > n - 4'd1) ? 2'(n - 4'd1) : group_bits;
    return 8'(gbits) + (8'd1 << (n - 4'd1 - 4'(gbits)));
  endfunction

  function automatic logic [7:0] tmpl_of(input logic [4:0] words, input logic [3:0] n);
    return 8'(words) * 8'(n) + 8'(TMPL_PIPE);
  endfunction

  logic       head_valid;
  logic       head_first;
  logic [3:0] head_tag;
  blk_t       decoded;
  logic       illegal;

  logic       next_slot;
  logic [1:0] bank_busy;
  logic [1:0] slot_busy;
  logic [1:0] slot_paired;
  logic [1:0] slot_ready;
  logic [1:0] slot_ranked;
  logic [1:0] slot_written;
  logic [1:0] slot_to_mac;
  logic [1:0] slot_to_tg;
  logic       mac_slot;
  logic       tg_slot;

  state_t     state;
  logic [5:0] addr;
  logic [5:0] last_addr;
  logic [1:0] cur_lw;
  logic [1:0] write_lw;
  logic       cur_slot;
  logic       limit4;
  logic       finish;
  logic       region_end;
  logic       rank_slot;
  logic       start;
  logic       write_head;
  logic       write_zero;

  logic       cand_busy;
  logic       cand_done;
  cand_t      cand;

  // port skid, two entries
  logic [1:0]   held;
  logic [31:0]  head_hdr;
  logic [255:0] head_data;
  logic [31:0]  spare_hdr;
  logic [255:0] spare_data;
  logic         take;
  logic         pop;

  assign take = coef_valid && coef_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      coef_ready <= 1'b0;
    end else begin
      held <= held + {1'b0, take} - {1'b0, pop};
      coef_ready <= held + {1'b0, take} - {1'b0, pop} < 2'd2;
    end
    if ((held == 2'd0 || (held == 2'd1 && pop)) && take) begin
      head_hdr <= coef_hdr;
      head_data <= coef_data;
    end else if (held == 2'd2 && pop) begin
      head_hdr <= spare_hdr;
      head_data <= spare_data;
    end
    if (take && held - {1'b0, pop} == 2'd1) begin
      spare_hdr <= coef_hdr;
      spare_data <= coef_data;
    end
  end

  assign head_valid = held != 2'd0;
  assign head_first = head_hdr[HDR_FIRST];
  assign head_tag = head_hdr[HDR_TAG +: 4];

  always_comb begin
    decoded.tag = head_tag;
    decoded.comp = head_hdr[HDR_COMP +: 2];
    decoded.lw = head_hdr[HDR_LW +: 2];
    decoded.lh = head_hdr[HDR_LH +: 2];
    decoded.trh = head_hdr[HDR_TRH +: 2] == 2'd3 ? TR_DCT2 : head_hdr[HDR_TRH +: 2];
    decoded.trv = head_hdr[HDR_TRV +: 2] == 2'd3 ? TR_DCT2 : head_hdr[HDR_TRV +: 2];
    decoded.col = head_hdr[HDR_COL +: 10];
    decoded.row = head_hdr[HDR_ROW +: 5];
    decoded.above = head_hdr[HDR_ABOVE] && decoded.comp != 2'd3;
    decoded.left = head_hdr[HDR_LEFT] && decoded.comp != 2'd3;
    decoded.bank = next_slot;
    decoded.half = next_slot;
    illegal = head_hdr[HDR_TRH +: 2] == 2'd3 || head_hdr[HDR_TRV +: 2] == 2'd3 || decoded.comp == 2'd3;
  end

  // block waiting for its prediction beats: written into its bank, then
  // paired by tag or dropped
  logic       open_valid;
  logic       open_slot;
  logic       open_illegal;
  logic       open_discard;
  blk_t       open_blk;
  logic [3:0] tag_gap;
  logic       pair;
  logic       coef_drop;
  logic       pair_guard;
  logic       early_end;
  logic       early_kept;
  logic       early_count;

  assign open_blk = open_slot ? g_slot[1].stored_blk : g_slot[0].stored_blk;
  assign tag_gap = pred_head_tag - open_blk.tag;

  always_comb begin
    pair = 1'b0;
    coef_drop = 1'b0;
    pred_drop = 1'b0;
    if (open_valid && pred_head_valid && !pair_guard) begin
      if (tag_gap == 4'd0)
        pair = fetch_ready;
      else if (tag_gap <= 4'd8)
        coef_drop = 1'b1;
      else
        pred_drop = 1'b1;
    end
  end

  assign evt_drop = coef_drop || pred_drop;

  // an early end counts once for a block that is paired and never for one
  // that is dropped: it counts at once when the block is paired already, in
  // the cycle of its pairing when it came before, and not at all when the
  // block is dropped before its pairing. An illegal header counts at the
  // pairing, beside it.
  assign early_end = state == OPEN && head_valid && head_first;
  assign early_count = pair ? early_end || early_kept : early_end && !open_valid && !open_discard;
  assign fetch_push = pair;
  assign fetch_blk = open_blk;

  // the template generator's block is the one it took last
  blk_t       tmpl_blk;
  logic [3:0] tmpl_count;

  assign tmpl_blk = tg_slot ? g_slot[0].stored_blk : g_slot[1].stored_blk;
  assign tmpl_count = tg_slot ? g_slot[0].stored_cand.count : g_slot[1].stored_cand.count;

  // pipeline state for admission: blocks paired and not yet walking, the
  // slot of the oldest, and the MAC and template time left
  logic [1:0] pending;
  logic       walk_slot;
  logic [8:0] mac_left;
  logic [7:0] tmpl_left;
  logic       tmpl_begun;
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      walk_slot <= 1'b0;
      mac_left <= '0;
      tmpl_left <= '0;
      tmpl_begun <= 1'b0;
      settle <= '0;
    end else begin
      pending <= pending + 2'(pair) - 2'(walk_start);
      if (walk_start)
        walk_slot <= !walk_slot;

      if (mac_in_valid && mac_in_ready)
        mac_left <= mac_time_of[{mac_in_blk.lh, mac_in_blk.lw}];
      else if (mac_left != '0 && !mac_hold)
        mac_left <= mac_left - 9'd1;

      if (tmpl_begin)
        tmpl_left <= tmpl_of(words_of[{tmpl_blk.lh, tmpl_blk.lw}], tmpl_count);
      else if (tmpl_left != '0)
        tmpl_left <= tmpl_left - 8'd1;
      if (tg_in_valid && tg_in_ready)
        tmpl_begun <= 1'b0;
      else if (tmpl_begin)
        tmpl_begun <= 1'b1;

      // the figures below trail a pairing by their pipeline, so the next
      // start waits for them
      if (pair)
        settle <= 3'(SETTLE);
      else if (settle != '0)
        settle <= settle - 3'd1;
    end
  end

  // figures, all upper bounds in cycles from now. The block that walks next
  // after the current walk is the front block; with two blocks pending the
  // figures are those of the moment the first starts, which is when the
  // next start can come.
  logic       front_slot;
  logic       front_valid;
  blk_t       front_blk;
  logic [3:0] front_n;
  blk_t       first_blk;
  logic [3:0] first_n;
  logic [7:0] walk_now;

  assign front_valid = pending != '0;
  assign front_slot = (pending == 2'd2) ? !walk_slot : walk_slot;
  assign front_blk = front_slot ? g_slot[1].stored_blk : g_slot[0].stored_blk;
  assign front_n = slot_ranked[front_slot] ? (front_slot ? g_slot[1].stored_cand.count : g_slot[0].stored_cand.count)
                                           : most_of[{front_blk.lh, front_blk.lw}];
  assign first_blk = walk_slot ? g_slot[1].stored_blk : g_slot[0].stored_blk;
  assign first_n = slot_ranked[walk_slot] ? (walk_slot ? g_slot[1].stored_cand.count : g_slot[0].stored_cand.count)
                                          : most_of[{first_blk.lh, first_blk.lw}];
  assign walk_now = (pending == 2'd2) ? reads_of(group_bits_of[{first_blk.lh, first_blk.lw}], first_n) : reads_left;

  // stage 1: each way the front block can be held
  logic [7:0] hold_walk;
  logic [7:0] hold_tmpl;
  logic [8:0] hold_mac;
  logic [4:0] hold_fetch;
  logic [7:0] front_reads;
  logic       valid_1;
  logic [7:0] walk_1;

  always_ff @(posedge clk) begin
    hold_walk <= walk_now + 8'(front_n);
    if (!slot_to_tg[front_slot] && tmpl_begun)
      hold_tmpl <= tmpl_left;
    else
      hold_tmpl <= 8'(RANK_WAIT) + tmpl_of(words_of[{front_blk.lh, front_blk.lw}], front_n);
    if (!slot_to_mac[front_slot])
      hold_mac <= mac_left;
    else
      hold_mac <= 9'(RANK_WAIT) + mac_time_of[{front_blk.lh, front_blk.lw}];
    hold_fetch <= words_of[{front_blk.lh, front_blk.lw}] + 5'(FETCH_WAIT);
    front_reads <= reads_of(group_bits_of[{front_blk.lh, front_blk.lw}], front_n) + 8'(WALK_GAP);
    valid_1 <= front_valid;
    walk_1 <= walk_now;
  end

  // stage 2 and 3: the latest of them. Every register is as wide as its
  // largest value, so that no bit only ever loads a constant.
  logic [7:0] later_2a;
  logic [8:0] later_2b;
  logic [7:0] reads_2;
  logic       valid_2;
  logic [7:0] walk_2;
  logic [8:0] front_3;
  logic [7:0] reads_3;
  logic       valid_3;
  logic [7:0] walk_3;

  always_ff @(posedge clk) begin
    later_2a <= (hold_walk > 8'(hold_fetch)) ? hold_walk : 8'(hold_fetch);
    later_2b <= (9'(hold_tmpl) > hold_mac) ? 9'(hold_tmpl) : hold_mac;
    reads_2 <= front_reads;
    valid_2 <= valid_1;
    walk_2 <= walk_1;
    front_3 <= (9'(later_2a) > later_2b) ? 9'(later_2a) : later_2b;
    reads_3 <= reads_2;
    valid_3 <= valid_2;
    walk_3 <= walk_2;
  end

  // stage 4: the walk ahead and the front end ahead, less the limit
  logic signed [11:0] walk_slack;
  logic signed [11:0] front_slack;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      walk_slack <= $signed({3'd0, front_3}) + $signed({4'd0, reads_3}) - $signed({2'd0, admit_limit});
      front_slack <= $signed({3'd0, front_3}) - $signed({2'd0, admit_limit});
    end else begin
      walk_slack <= $signed({4'd0, walk_3}) - $signed({2'd0, admit_limit});
      front_slack <= -$signed({2'd0, admit_limit});
    end
  end

  // stage 5: a block may start when its walk would start at most
  // admit_limit cycles later than on an idle engine
  logic [15:0] shape_ok;
  logic        work_ok;

  for (genvar shape = 0; shape < 16; shape++) begin : g_rule
    localparam int LW = shape % 4;
    localparam int LH = shape / 4;
    localparam int FRONT = shape_front(LW, LH);
    localparam int AFTER_WALK = FRONT - WALK_GAP - shape_most(LW, LH);
    localparam int AFTER_FRONT = FRONT - shape_behind(LW, LH);

    always_ff @(posedge clk)
      if (rst)
        shape_ok[shape] <= 1'b0;
      else
        shape_ok[shape] <= walk_slack <= $signed(12'(AFTER_WALK)) && front_slack <= $signed(12'(AFTER_FRONT));
  end

  assign work_ok = shape_ok[{decoded.lh, decoded.lw}];

  // a block starts once the one before it is paired, its fetch is done and
  // at most one paired block has not started its walk
  always_comb begin
    pop = 1'b0;
    start = 1'b0;
    write_head = 1'b0;
    write_zero = 1'b0;
    finish = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid && !head_first)
          pop = 1'b1;
        if (head_valid && head_first && !open_valid && settle == '0 && pending != 2'd2 && fetch_ready
            && !bank_busy[next_slot] && !slot_busy[next_slot] && work_ok && !cand_busy) begin
          start = 1'b1;
          pop = 1'b1;
          write_head = 1'b1;
          finish = decoded.lw == 2'd0 && decoded.lh == 2'd0;
        end
      end
      OPEN: begin
        if (head_valid && !head_first) begin
          pop = 1'b1;
          write_head = 1'b1;
          finish = addr == last_addr;
        end
      end
      default: begin
        write_zero = 1'b1;
        finish = addr == last_addr;
      end
    endcase
  end

  assign limit4 = start && decoded.lw == 2'd0 && decoded.lh == 2'd0;

  // the rank starts as the last word holding part of the top-left 4x4 is
  // written, which for an 8x8 block is two beats before its end
  assign write_lw = (state == IDLE) ? decoded.lw : cur_lw;

  always_comb begin
    case (write_lw)
      2'd0: region_end = bank_waddr == 6'd0;
      2'd1: region_end = bank_waddr == 6'd1;
      2'd2: region_end = bank_waddr == 6'd3;
      default: region_end = bank_waddr == 6'd6;
    endcase
    region_end = region_end && bank_we;
  end

  // a dropped block gives its slot back: at once when it is written, else
  // at its last beat
  logic writing;
  logic drop_written;

  assign writing = state != IDLE || start;
  assign drop_written = coef_drop && !(writing && !finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      next_slot <= 1'b0;
      open_valid <= 1'b0;
      open_discard <= 1'b0;
      pair_guard <= 1'b0;
      evt_error <= 2'd0;
      early_kept <= 1'b0;
      addr <= '0;
      cur_slot <= 1'b0;
    end else begin
      pair_guard <= pair || coef_drop || pred_drop;
      evt_error <= 2'(pair && open_illegal) + 2'(early_count);

      if (pair || coef_drop)
        early_kept <= 1'b0;
      else if (early_end && open_valid)
        early_kept <= 1'b1;

      if (start)
        open_valid <= 1'b1;
      else if (pair || coef_drop)
        open_valid <= 1'b0;

      if (start)
        next_slot <= !next_slot;
      else if (coef_drop)
        next_slot <= open_slot;

      if (coef_drop && !drop_written)
        open_discard <= 1'b1;
      else if (finish)
        open_discard <= 1'b0;

      // the write address and bank rest at the next block's first word, so
      // that the bank and the rank need no start mux
      if (finish) begin
        addr <= '0;
        if (!open_discard && !coef_drop)
          cur_slot <= !cur_slot;
      end else if (write_head || write_zero) begin
        addr <= addr + 6'd1;
      end
      if (drop_written)
        cur_slot <= open_slot;

      case (state)
        IDLE: begin
          if (start && !finish)
            state <= OPEN;
        end
        OPEN: begin
          if (finish)
            state <= IDLE;
          else if (early_end)
            state <= FILL;
        end
        default: begin
          if (finish)
            state <= IDLE;
        end
      endcase
    end
    if (start) begin
      open_slot <= next_slot;
      open_illegal <= illegal;
      last_addr <= 6'((1 << ({1'b0, decoded.lw} + {1'b0, decoded.lh})) - 1);
      cur_lw <= decoded.lw;
    end
    if (region_end)
      rank_slot <= bank_wsel;
  end

  // bank writes
  assign bank_we = write_head || write_zero;
  assign bank_wsel = cur_slot;
  assign bank_waddr = addr;
  assign bank_wdata = write_zero ? '0 : head_data;

  spe_cand_select u_cand (
    .clk          (clk),
    .rst          (rst),
    .clear        (start),
    .capture      (write_head),
    .capture_lw   (write_lw),
    .capture_addr (bank_waddr),
    .capture_data (head_data),
    .start        (region_end),
    .limit4       (limit4),
    .busy         (cand_busy),
    .done         (cand_done),
    .cand         (cand)
  );

  // slots: busy from the start until both consumers have the block, or until
  // a dropped block is written
  assign mac_in_valid = slot_ready[mac_slot] && slot_to_mac[mac_slot];
  assign mac_in_blk = mac_slot ? g_slot[1].stored_blk : g_slot[0].stored_blk;
  assign mac_in_cand = mac_slot ? g_slot[1].stored_cand : g_slot[0].stored_cand;
  assign tg_in_blk = tg_slot ? g_slot[1].stored_blk : g_slot[0].stored_blk;

  // the template generator sets the 8x8 latency, so it takes the candidates
  // in the cycle the rank ends, ahead of the slot copy
  logic tg_fresh;

  assign tg_fresh = cand_done && rank_slot == tg_slot;
  assign tg_in_valid = (slot_ranked[tg_slot] || tg_fresh) && slot_written[tg_slot] && slot_to_tg[tg_slot];

  always_comb begin
    if (!slot_ranked[tg_slot])
      tg_in_cand = cand;
    else if (tg_slot)
      tg_in_cand = g_slot[1].stored_cand;
    else
      tg_in_cand = g_slot[0].stored_cand;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic  mac_take;
    logic  tg_take;
    logic  free;
    logic  load;
    logic  slot_clk;
    blk_t  stored_blk;
    cand_t stored_cand;

    assign mac_take = mac_in_valid && mac_in_ready && mac_slot == 1'(s);
    assign tg_take = tg_in_valid && tg_in_ready && tg_slot == 1'(s);
    assign free = open_slot == 1'(s) && (drop_written || (finish && open_discard));
    assign load = (start && next_slot == 1'(s)) || (cand_done && rank_slot == 1'(s));
    assign slot_ready[s] = slot_ranked[s] && slot_written[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_busy[s] <= 1'b0;
        slot_busy[s] <= 1'b0;
        slot_paired[s] <= 1'b0;
        slot_ranked[s] <= 1'b0;
        slot_written[s] <= 1'b0;
        slot_to_mac[s] <= 1'b0;
        slot_to_tg[s] <= 1'b0;
      end else if (start && next_slot == 1'(s)) begin
        bank_busy[s] <= 1'b1;
        slot_busy[s] <= 1'b1;
        slot_paired[s] <= 1'b0;
        slot_ranked[s] <= 1'b0;
        slot_written[s] <= finish;
        slot_to_mac[s] <= 1'b0;
        slot_to_tg[s] <= 1'b0;
      end else if (free) begin
        bank_busy[s] <= 1'b0;
        slot_busy[s] <= 1'b0;
      end else begin
        if (bank_release && bank_release_sel == 1'(s))
          bank_busy[s] <= 1'b0;
        if (cand_done && rank_slot == 1'(s))
          slot_ranked[s] <= 1'b1;
        if (finish && cur_slot == 1'(s))
          slot_written[s] <= 1'b1;
        if (pair && open_slot == 1'(s)) begin
          slot_paired[s] <= 1'b1;
          slot_to_mac[s] <= 1'b1;
          slot_to_tg[s] <= 1'b1;
        end
        if (mac_take)
          slot_to_mac[s] <= 1'b0;
        if (tg_take)
          slot_to_tg[s] <= 1'b0;
        if (slot_paired[s] && (!slot_to_mac[s] || mac_take) && (!slot_to_tg[s] || tg_take))
          slot_busy[s] <= 1'b0;
      end
    end

    // the descriptor changes twice a block
    spe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (start && next_slot == 1'(s))
        stored_blk <= decoded;
      if (cand_done && rank_slot == 1'(s))
        stored_cand <= cand;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_slot <= 1'b0;
      tg_slot <= 1'b0;
    end else begin
      if (mac_in_valid && mac_in_ready)
        mac_slot <= !mac_slot;
      if (tg_in_valid && tg_in_ready)
        tg_slot <= !tg_slot;
    end
  end

endmodule
