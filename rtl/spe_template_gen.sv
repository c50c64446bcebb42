module spe_template_gen (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  spe_pkg::blk_t                 in_blk,
  input  spe_pkg::cand_t                in_cand,

  input  logic                          read_done,
  input  logic                          read_done_half,

  output logic                          tw_valid,
  input  logic                          tw_ready,
  output logic [5:0]                    tw_addr,
  output logic [spe_pkg::TMPL_WORD-1:0] tw_data,
  output logic                          tmpl_done,
  output logic                          tmpl_begin
);

  import spe_pkg::*;

  // four positions a cycle, the width of the basis quad table
  localparam int TG_LANES = 4;
  localparam int FACTOR_W = 22;
  localparam int MULTIPLE_W = FACTOR_W + 3;
  localparam int SUM_W = 30;
  localparam int ENTRY_W = SUM_W - 17;
  localparam int QUADS = LANES / 4;

  typedef struct packed {
    logic       valid;
    logic       write;
    logic       clear;
    logic       word_last;
    logic       done;
    logic [5:0] addr;
    logic [3:0] chunk;
    logic [1:0] group_log;
  } tg_op_t;

  // signed radix-16 digit of a basis value: magnitude one-hot over 1..8 and sign
  typedef struct packed {
    logic [8:1] pick;
    logic       negative;
  } digit_t;

  function automatic digit_t recode(input logic signed [4:0] digit);
    digit_t result;
    logic [3:0] magnitude;
    logic [8:1] pick;
    magnitude = digit[4] ? 4'(-digit) : 4'(digit);
    for (int m = 1; m <= 8; m++)
      pick[m] = magnitude == 4'(m);
    result.pick = pick;
    result.negative = digit[4];
    return result;
  endfunction

  // block and candidate being issued
  blk_t       blk;
  logic [3:0] count;
  logic       active;
  logic       started;
  logic       clear_due;
  logic [1:0] half_busy;
  logic [2:0] k;
  logic [3:0] chunk;
  logic [2:0] group;
  logic       left;
  logic [MAX_CANDS-1:0][3:0]  pos_queue;
  logic [MAX_CANDS-1:0][15:0] mag_queue;

  logic [5:0] width;
  logic [5:0] height;
  logic [6:0] positions;
  logic [3:0] top_chunks;
  logic [3:0] last_chunk;
  logic [1:0] group_log;
  logic       empty;
  logic       sparse;
  logic       clearing;
  logic       word_last;
  logic       block_last;
  logic       issue;
  logic       advance;
  logic       take;
  logic [1:0] u;
  logic [1:0] v;
  tg_op_t     op_issue;

  assign width = 6'd4 << blk.lw;
  assign height = 6'd4 << blk.lh;
  assign positions = {1'b0, width} + {1'b0, height};
  assign top_chunks = 4'(width >> 2);
  assign last_chunk = 4'((positions >> 2) - 7'd1);
  assign empty = count == '0;

  // groups as in the walk: at most 2^(n-1), and G * P <= 64
  always_comb begin
    if (count >= 4'd4 && positions <= 7'd8)
      group_log = 2'd3;
    else if (count >= 4'd3 && positions <= 7'd16)
      group_log = 2'd2;
    else if (count >= 4'd2 && positions <= 7'd32)
      group_log = 2'd1;
    else
      group_log = 2'd0;
  end

  // unused lanes are cleared once at the start of a block that has some
  assign sparse = (positions << group_log) != 7'd64;
  assign clearing = clear_due && sparse && !empty;

  assign u = pos_queue[0][1:0];
  assign v = pos_queue[0][3:2];
  assign word_last = chunk == last_chunk;
  assign block_last = empty || (word_last && {1'b0, k} == count - 4'd1);
  assign take = in_valid && in_ready;
  assign in_ready = !active;

  // a half is written only after the walk has issued its last read of it
  assign issue = active && advance && (started || empty || !half_busy[blk.half]);
  assign tmpl_begin = issue && !started;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      half_busy <= '0;
    end else begin
      if (take)
        active <= 1'b1;
      else if (issue && !clearing && block_last)
        active <= 1'b0;

      for (int h = 0; h < 2; h++) begin
        if (issue && !started && !empty && blk.half == 1'(h))
          half_busy[h] <= 1'b1;
        else if (read_done && read_done_half == 1'(h))
          half_busy[h] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      blk <= in_blk;
      count <= in_cand.count;
      pos_queue <= in_cand.pos;
      mag_queue <= in_cand.mag;
      started <= 1'b0;
      clear_due <= 1'b1;
      k <= '0;
      chunk <= '0;
      group <= '0;
      left <= 1'b0;
    end else if (issue) begin
      started <= 1'b1;
      clear_due <= 1'b0;
      if (!clearing) begin
        chunk <= chunk + 4'd1;
        group <= group + 3'd1;
        if (chunk + 4'd1 == top_chunks) begin
          left <= 1'b1;
          group <= '0;
        end
        if (word_last) begin
          k <= k + 3'd1;
          chunk <= '0;
          group <= '0;
          left <= 1'b0;
          pos_queue <= pos_queue >> 4;
          mag_queue <= mag_queue >> 16;
        end
      end
    end
  end

  always_comb begin
    op_issue = '0;
    op_issue.valid = issue;
    op_issue.addr = {blk.half, 2'b00, k};
    op_issue.chunk = chunk;
    op_issue.group_log = group_log;
    if (clearing) begin
      op_issue.clear = 1'b1;
    end else begin
      op_issue.write = !empty;
      op_issue.word_last = word_last;
      op_issue.done = block_last;
    end
  end

  // column 0 of both directions for the candidate, looked up when it
  // becomes current
  logic [3:0] next_pos;
  blk_t       next_blk;
  logic [6:0] column_top_next;
  logic [6:0] column_left_next;
  logic [6:0] column_top;
  logic [6:0] column_left;

  assign next_pos = take ? in_cand.pos[0] : pos_queue[1];
  assign next_blk = take ? in_blk : blk;

  spe_basis_column u_column_top (
    .tr    (next_blk.trv),
    .lsize (next_blk.lh),
    .row   ({3'd0, next_pos[3:2]}),
    .value (column_top_next)
  );

  spe_basis_column u_column_left (
    .tr    (next_blk.trh),
    .lsize (next_blk.lw),
    .row   ({3'd0, next_pos[1:0]}),
    .value (column_left_next)
  );

  always_ff @(posedge clk) begin
    if (take || (issue && !clearing && word_last)) begin
      column_top <= column_top_next;
      column_left <= column_left_next;
    end
  end

  // stage 1: basis quad of the chunk, and the candidate scaled by column 0
  // of the other direction
  logic signed [3:0][BASIS_W-1:0] quad;
  logic [FACTOR_W-1:0] factor_next;
  logic signed [3:0][BASIS_W-1:0] quad_1;
  logic [FACTOR_W-1:0] factor_1;
  tg_op_t              op_1;
  logic                pipe_clk;

  spe_basis_quad u_quad (
    .tr    (left ? blk.trv : blk.trh),
    .lsize (left ? blk.lh : blk.lw),
    .row   (left ? v : u),
    .group (group),
    .value (quad)
  );

  assign factor_next = FACTOR_W'(mag_queue[0] * (left ? column_left : column_top));

  always_ff @(posedge pipe_clk) begin
    quad_1 <= quad;
    factor_1 <= factor_next;
  end

  // stage 2: each lane picks the multiples of the shared factor that the
  // signed radix-16 digits of its basis value ask for, which is far smaller
  // than four full multipliers
  logic [MULTIPLE_W-1:0] multiple [1:8];
  logic [SUM_W-1:0]      partial_2 [TG_LANES];
  logic [SUM_W-1:0]      carry_2 [TG_LANES];
  logic [QUADS-1:0]      quad_write_2;
  tg_op_t                op_2;

  always_comb begin
    multiple[1] = MULTIPLE_W'(factor_1);
    multiple[2] = MULTIPLE_W'(factor_1) << 1;
    multiple[3] = MULTIPLE_W'(factor_1) + (MULTIPLE_W'(factor_1) << 1);
    multiple[4] = MULTIPLE_W'(factor_1) << 2;
    multiple[5] = MULTIPLE_W'(factor_1) + (MULTIPLE_W'(factor_1) << 2);
    multiple[6] = multiple[3] << 1;
    multiple[7] = (MULTIPLE_W'(factor_1) << 3) - MULTIPLE_W'(factor_1);
    multiple[8] = MULTIPLE_W'(factor_1) << 3;
  end

  for (genvar lane = 0; lane < TG_LANES; lane++) begin : g_digit
    logic signed [BASIS_W-1:0] value;
    digit_t                    low;
    digit_t                    high;
    logic [MULTIPLE_W-1:0]     low_term;
    logic [MULTIPLE_W-1:0]     high_term;
    logic [SUM_W-1:0]          low_addend;
    logic [SUM_W-1:0]          high_addend;
    logic [SUM_W-1:0]          rounding;
    logic [8:1]                low_pick;
    logic [8:1]                high_pick;

    // a clear writes zero, so no multiple is picked
    always_comb begin
      value = op_1.clear ? '0 : quad_1[lane];
      low = recode($signed({value[3], value[3:0]}));
      high = recode(5'(value >>> 4) + 5'(value[3]));
      low_pick = low.pick;
      high_pick = high.pick;
      low_term = '0;
      high_term = '0;
      for (int m = 1; m <= 8; m++) begin
        low_term = low_term | (low_pick[m] ? multiple[m] : '0);
        high_term = high_term | (high_pick[m] ? multiple[m] : '0);
      end

      // entry = 2 * ((product + 65536) >> 17), with the carries that
      // complete the negations added in the rounding constant
      low_addend = SUM_W'({{(SUM_W-MULTIPLE_W){low.negative}}, low_term ^ {MULTIPLE_W{low.negative}}});
      high_addend = SUM_W'({{(SUM_W-MULTIPLE_W){high.negative}}, high_term ^ {MULTIPLE_W{high.negative}}}) << 4;
      rounding = SUM_W'(65536) | SUM_W'({high.negative, 3'd0, low.negative});
    end

    // three addends kept as two, so the last stage is a single adder
    always_ff @(posedge pipe_clk) begin
      partial_2[lane] <= low_addend ^ high_addend ^ rounding;
      carry_2[lane] <= ((low_addend & high_addend) | (low_addend & rounding) | (high_addend & rounding)) << 1;
    end
  end

  // replicate the chunk into every group slot
  for (genvar q = 0; q < QUADS; q++) begin : g_quad_write
    logic [3:0] slot_quad;

    always_comb begin
      case (op_1.group_log)
        2'd3: slot_quad = 4'(q % 2);
        2'd2: slot_quad = 4'(q % 4);
        2'd1: slot_quad = 4'(q % 8);
        default: slot_quad = 4'(q);
      endcase
    end

    always_ff @(posedge pipe_clk)
      quad_write_2[q] <= op_1.clear || (op_1.write && slot_quad == op_1.chunk);
  end

  // stage 3: the final add, split at the rounding point so that a rippled
  // carry stays within 17 bits in either stage
  logic [ENTRY_W-1:0]  upper_3 [TG_LANES];
  logic [TG_LANES-1:0] low_carry_3;
  logic [QUADS-1:0]    quad_write_3;
  tg_op_t              op_3;

  for (genvar lane = 0; lane < TG_LANES; lane++) begin : g_lane
    logic [SUM_W-ENTRY_W:0] low_sum;

    assign low_sum = {1'b0, partial_2[lane][SUM_W-ENTRY_W-1:0]} + {1'b0, carry_2[lane][SUM_W-ENTRY_W-1:0]};

    always_ff @(posedge pipe_clk) begin
      upper_3[lane] <= partial_2[lane][SUM_W-1:SUM_W-ENTRY_W] + carry_2[lane][SUM_W-1:SUM_W-ENTRY_W];
      low_carry_3[lane] <= low_sum[SUM_W-ENTRY_W];
    end
  end

  always_ff @(posedge pipe_clk)
    quad_write_3 <= quad_write_2;

  // operation pipeline, held while a word waits for the store
  always_ff @(posedge clk) begin
    if (rst) begin
      op_1 <= '0;
      op_2 <= '0;
      op_3 <= '0;
    end else if (advance) begin
      op_1 <= op_issue;
      op_2 <= op_1;
      op_3 <= op_2;
    end
  end

  spe_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance && (op_issue.valid || op_1.valid || op_2.valid)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // stage 4: carry into the upper bits, then the word register
  logic signed [TMPL_W-1:0] entry [TG_LANES];

  for (genvar lane = 0; lane < TG_LANES; lane++) begin : g_entry
    logic [ENTRY_W-1:0] rounded;

    assign rounded = upper_3[lane] + ENTRY_W'(low_carry_3[lane]);
    assign entry[lane] = {{(TMPL_W-ENTRY_W-1){rounded[ENTRY_W-1]}}, rounded, 1'b0};
  end

  // an empty block's done waits for the word ahead of it, so tmpl_done
  // pulses stay in block order
  logic tw_last;

  assign advance = !tw_valid || (tw_ready && (!op_3.valid || op_3.write || op_3.clear));

  // the entry LSB is zero in every template, so only the upper bits are stored
  for (genvar q = 0; q < QUADS; q++) begin : g_word
    logic                      quad_clk;
    logic [3:0][TMPL_W-1:1]    word;

    spe_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && op_3.valid && quad_write_3[q]),
      .test_enable (scan_en),
      .gated_clk   (quad_clk)
    );

    // held inverted, so that the QN-only flop drives the port directly
    always_ff @(posedge quad_clk)
      word <= ~{entry[3][TMPL_W-1:1], entry[2][TMPL_W-1:1], entry[1][TMPL_W-1:1], entry[0][TMPL_W-1:1]};

    assign tw_data[4 * TMPL_W * q +: 4 * TMPL_W] = {~word[3], 1'b0, ~word[2], 1'b0, ~word[1], 1'b0, ~word[0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_valid <= 1'b0;
      tmpl_done <= 1'b0;
    end else begin
      if (advance && op_3.valid && op_3.word_last)
        tw_valid <= 1'b1;
      else if (tw_ready)
        tw_valid <= 1'b0;
      tmpl_done <= (tw_valid && tw_ready && tw_last) || (advance && op_3.valid && !op_3.write && op_3.done);
    end
    if (advance && op_3.valid && op_3.word_last) begin
      tw_addr <= op_3.addr;
      tw_last <= op_3.done;
    end
  end

endmodule
