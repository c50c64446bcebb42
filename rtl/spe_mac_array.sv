module spe_mac_array #(
  parameter int MAC_LANES = 16
) (
  input  logic                                              clk,
  input  logic                                              rst,
  input  logic                                              scan_en,

  input  logic                                              in_valid,
  output logic                                              in_ready,
  input  spe_pkg::blk_t                                     in_blk,
  input  spe_pkg::cand_t                                    in_cand,

  output logic                                              bank_re,
  output logic                                              bank_rsel,
  output logic [5:0]                                        bank_raddr,
  input  logic [255:0]                                      bank_rdata,
  output logic                                              bank_release,
  output logic                                              bank_release_sel,
  output logic                                              out_hold,

  output logic                                              out_valid,
  input  logic                                              out_ready,
  output spe_pkg::blk_t                                     out_blk,
  output spe_pkg::cand_t                                    out_cand,
  output logic signed [spe_pkg::LANES-1:0][spe_pkg::RES_W-1:0] out_r
);

  import spe_pkg::*;

  localparam int ML = MAC_LANES;
  localparam int LOG_ML = $clog2(MAC_LANES);
  localparam int HALVES = 16 / MAC_LANES;
  localparam int PROD_W = COEF_W + BASIS_W;
  localparam int SUM_W = PROD_W + 4;

  typedef enum logic [1:0] {
    KIND_COLUMN,
    KIND_ROW,
    KIND_BOUNDARY
  } kind_t;

  typedef enum logic [1:0] {
    IDLE,
    COLUMN,
    ROW,
    BOUNDARY
  } phase_t;

  // one issued operation, as it travels down the pipeline
  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [1:0] lw;
    logic [1:0] lh;
    logic [5:0] word;
    logic       half;
    logic       first;
    logic       last;
    logic [4:0] k;
    logic [1:0] pass;
    logic       left;
    logic       side;
    logic       final_op;
  } mac_op_t;

  function automatic logic [3:0] reverse(input logic [3:0] lane);
    logic [3:0] result;
    result = '0;
    for (int b = 0; b < LOG_ML; b++)
      result[b] = lane[LOG_ML - 1 - b];
    return result;
  endfunction

  // column 0 of a matrix, row k
  function automatic logic [10:0] column_angle(input logic [1:0] tr, input logic [1:0] lsize, input logic [4:0] k);
    logic [7:0] angle;
    logic       sine;
    case (tr)
      TR_DST7: begin
        angle = {2'd0, k, 1'b1};
        sine = 1'b1;
      end
      TR_DCT8: begin
        angle = (8'd4 << lsize) - {3'd0, k};
        sine = 1'b1;
      end
      default: begin
        angle = {3'd0, k} << (3'd3 - {1'b0, lsize});
        sine = 1'b0;
      end
    endcase
    return {sine, lsize, angle};
  endfunction

  // row 0 of column n, and the angle step to the next row
  function automatic logic [18:0] boundary_angle(input logic [1:0] tr, input logic [1:0] lsize, input logic [4:0] n);
    logic [7:0] angle;
    logic [7:0] step;
    logic       sine;
    logic [5:0] mirrored;
    mirrored = (6'd4 << lsize) - {1'b0, n};
    case (tr)
      TR_DST7: begin
        angle = {2'd0, n} + 8'd1;
        step = {1'b0, n, 1'b0} + 8'd2;
        sine = 1'b1;
      end
      TR_DCT8: begin
        angle = {2'd0, mirrored};
        step = {1'b0, mirrored, 1'b0};
        sine = 1'b1;
      end
      default: begin
        angle = '0;
        step = 8'({n, 1'b1} << (3'd3 - {1'b0, lsize})) & 8'd127;
        sine = 1'b0;
      end
    endcase
    return {sine, lsize, step, angle};
  endfunction

  // saturate when the bits above the result differ from its sign
  function automatic logic signed [COEF_W-1:0] clip16(input logic signed [ACC1_W-1:0] value);
    logic [ACC1_W-COEF_W:0] upper;
    upper = value[ACC1_W-1:COEF_W-1];
    if (upper == '0 || upper == '1)
      return value[COEF_W-1:0];
    return value[ACC1_W-1] ? -16'sd32768 : 16'sd32767;
  endfunction

  // block being issued
  phase_t     phase;
  blk_t       blk;
  cand_t      cand_q;
  logic [15:0] mask;
  logic [5:0] count;
  logic       half;
  logic [4:0] k;
  logic [1:0] pass;
  logic       left;
  logic       release_q;

  logic [5:0] width;
  logic [5:0] height;
  logic [6:0] words;
  logic       side_by_side;
  logic [2:0] top_passes;
  logic [2:0] left_passes;
  logic       last_half;
  logic [5:0] word;
  logic [4:0] row_of_word;
  logic [9:0] row_start;
  mac_op_t    op_issue;
  logic       issue;
  logic       stall;
  logic       boundary_start;
  logic       out_busy;
  logic       take;

  // pipeline: issue, read, prepare, multiply, sum, tree, accumulate
  mac_op_t    op_read;
  mac_op_t    op_prep;
  mac_op_t    op_mult;
  mac_op_t    op_sum;
  mac_op_t    op_tree;
  mac_op_t    op_acc;

  logic [31:0] a_ready;
  logic [31:0] b_ready;
  logic signed [COEF_W-1:0] a_store [32];
  logic signed [COEF_W-1:0] b_store [32];
  logic signed [COEF_W-1:0] top_value;
  logic signed [COEF_W-1:0] left_value;
  logic signed [COEF_W-1:0] top_value_r;
  logic signed [COEF_W-1:0] left_value_r;
  logic signed [COEF_W-1:0] top_value_p;
  logic signed [COEF_W-1:0] left_value_p;
  logic [255:0] word_p;

  logic [7:0]  angle [ML];
  logic [7:0]  step [ML];
  logic        sine [ML];
  logic [1:0]  lsize [ML];
  logic        negate [ML];
  logic        candidate [ML];
  logic        lane_left [ML];
  logic        candidate_p [ML];
  logic        lane_left_p [ML];
  logic [6:0]                magnitude_p [ML];
  logic                      negative_p [ML];
  logic signed [COEF_W-1:0]  operand_m [ML];
  logic signed [BASIS_W-1:0] basis_m [ML];
  logic signed [COEF_W+4:0]  product_low [ML];
  logic signed [COEF_W+3:0]  product_high [ML];
  logic signed [PROD_W-1:0]  product_t [ML];
  logic signed [SUM_W-1:0]   level1 [ML];
  logic signed [SUM_W-1:0]   level2 [ML];
  logic signed [SUM_W-1:0]   reduced_a [ML];
  logic signed [ACC1_W-1:0]  acc [16];
  logic signed [ACC1_W-1:0]  acc_next [16];
  logic                      slot_active [16];
  logic signed [COEF_W-1:0]  column_clipped [16];
  logic signed [ACC1_W-1:0]  row_acc;
  logic signed [RES_W-1:0]   result [ML];
  logic signed [RES_W-1:0]   rotated [ML];
  logic signed [RES_W-1:0]   r_store [LANES];
  logic                      ab_clk;
  logic                      acc_clk;
  logic                      out_clk;

  // block shape
  assign width = 6'd4 << blk.lw;
  assign height = 6'd4 << blk.lh;
  assign words = 7'd1 << ({1'b0, blk.lw} + {1'b0, blk.lh});
  assign side_by_side = width <= 6'(ML / 2) && height <= 6'(ML / 2);
  assign top_passes = 3'((width + 6'(ML - 1)) >> LOG_ML);
  assign left_passes = 3'((height + 6'(ML - 1)) >> LOG_ML);
  assign last_half = HALVES == 1 || half;
  assign row_of_word = 5'(count) & 5'(height - 6'd1);

  // 32-wide blocks take the even words, then the odd ones, so that 16
  // column sums cover a pass
  always_comb begin
    if (phase == COLUMN && blk.lw == 2'd3)
      word = {row_of_word, 1'b0} | 6'(count >> ({1'b0, blk.lh} + 3'd2));
    else
      word = count;
  end

  assign take = in_valid && in_ready;
  assign mask = cand_q.mask;
  assign in_ready = phase == IDLE;
  assign out_busy = out_valid || (op_read.valid && op_read.kind == KIND_BOUNDARY)
                    || (op_prep.valid && op_prep.kind == KIND_BOUNDARY) || (op_mult.valid && op_mult.kind == KIND_BOUNDARY)
                    || (op_sum.valid && op_sum.kind == KIND_BOUNDARY) || (op_tree.valid && op_tree.kind == KIND_BOUNDARY) || (op_acc.valid && op_acc.kind == KIND_BOUNDARY);
  assign boundary_start = phase == BOUNDARY && k == '0 && pass == '0 && !left;

  // an operation waits for the a and b entries it broadcasts
  always_comb begin
    stall = 1'b0;
    if (phase == BOUNDARY) begin
      if (boundary_start && out_busy)
        stall = 1'b1;
      if (side_by_side) begin
        if ({1'b0, k} < width && !a_ready[k])
          stall = 1'b1;
        if ({1'b0, k} < height && !b_ready[k])
          stall = 1'b1;
      end else if (left ? !b_ready[k] : !a_ready[k]) begin
        stall = 1'b1;
      end
    end
  end

  assign issue = phase != IDLE && !stall;

  // the wait for the walk to take the previous residual, the only stall that
  // admission cannot foresee
  assign out_hold = boundary_start && out_busy;

  // first coefficient of a row-pass word, counted over the block
  assign row_start = {count, 4'd0} + 10'(ML * half);

  always_comb begin
    op_issue = '0;
    op_issue.valid = issue;
    op_issue.lw = blk.lw;
    op_issue.lh = blk.lh;
    op_issue.word = word;
    op_issue.half = half;
    op_issue.k = k;
    op_issue.pass = pass;
    op_issue.left = left;
    op_issue.side = side_by_side;
    case (phase)
      COLUMN: begin
        op_issue.kind = KIND_COLUMN;
        if (blk.lw == 2'd3) begin
          op_issue.first = row_of_word == '0;
          op_issue.last = row_of_word == 5'(height - 6'd1);
        end else if (HALVES == 2 && blk.lw <= 2'd1) begin
          op_issue.first = count == '0 && !half;
          op_issue.last = 7'(count) == words - 7'd1 && last_half;
        end else begin
          op_issue.first = count == '0;
          op_issue.last = 7'(count) == words - 7'd1;
        end
      end
      ROW: begin
        op_issue.kind = KIND_ROW;
        op_issue.first = (row_start & 10'(width - 6'd1)) == '0;
        op_issue.last = ((row_start + 10'(ML)) & 10'(width - 6'd1)) == '0;
      end
      default: begin
        op_issue.kind = KIND_BOUNDARY;
        op_issue.first = k == '0;
        if (side_by_side)
          op_issue.final_op = {1'b0, k} == ((width > height) ? width : height) - 6'd1;
        else
          op_issue.final_op = left && {1'b0, pass} == left_passes - 3'd1 && {1'b0, k} == height - 6'd1;
      end
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      release_q <= 1'b0;
    end else begin
      release_q <= issue && phase == ROW && 7'(count) == words - 7'd1 && last_half;
      if (take) begin
        phase <= COLUMN;
        count <= '0;
        half <= 1'b0;
      end else if (issue) begin
        case (phase)
          COLUMN, ROW: begin
            half <= HALVES == 2 ? !half : 1'b0;
            if (last_half) begin
              count <= count + 6'd1;
              if (7'(count) == words - 7'd1) begin
                count <= '0;
                if (phase == COLUMN)
                  phase <= ROW;
                else
                  phase <= BOUNDARY;
                k <= '0;
                pass <= '0;
                left <= 1'b0;
              end
            end
          end
          default: begin
            k <= k + 5'd1;
            if (op_issue.final_op) begin
              phase <= IDLE;
            end else if (side_by_side) begin
              pass <= '0;
            end else if (!left && {1'b0, k} == width - 6'd1) begin
              k <= '0;
              if ({1'b0, pass} == top_passes - 3'd1) begin
                pass <= '0;
                left <= 1'b1;
              end else begin
                pass <= pass + 2'd1;
              end
            end else if (left && {1'b0, k} == height - 6'd1) begin
              k <= '0;
              pass <= pass + 2'd1;
            end
          end
        endcase
      end
    end
    if (take) begin
      blk <= in_blk;
      cand_q <= in_cand;
    end
  end

  assign bank_re = issue && (phase == COLUMN || phase == ROW);
  assign bank_rsel = blk.bank;
  assign bank_raddr = word;
  assign bank_release = release_q;
  assign bank_release_sel = blk.bank;

  // broadcast values for the boundary stage
  assign top_value = a_store[k];
  assign left_value = b_store[k];

  // per lane: coefficient, basis angle and candidate flag
  for (genvar lane = 0; lane < ML; lane++) begin : g_lane
    logic [3:0]  coef_index;
    logic [4:0]  row;
    logic [4:0]  column;
    logic [4:0]  n;
    logic        on_left;
    logic [10:0] col_angle;
    logic [18:0] bnd_angle;
    logic [8:0]  sum;
    logic [7:0]  wrap;
    logic [15:0] coef;
    logic [3:0]  word_index;
    logic [6:0]  rom_magnitude;
    logic        rom_negative;
    logic        flip;

    always_comb begin
      coef_index = phase == ROW ? 4'(ML * half) + reverse(4'(lane)) : 4'(ML * half + lane);
      case (blk.lw)
        2'd0: begin
          row = {word[2:0], coef_index[3:2]};
          column = {3'd0, coef_index[1:0]};
        end
        2'd1: begin
          row = {word[3:0], coef_index[3]};
          column = {2'd0, coef_index[2:0]};
        end
        2'd2: begin
          row = word[4:0];
          column = {1'b0, coef_index};
        end
        default: begin
          row = word[5:1];
          column = {word[0], coef_index};
        end
      endcase
      if (side_by_side) begin
        on_left = 6'(lane) >= width;
        n = on_left ? 5'(6'(lane) - width) : 5'(lane);
      end else begin
        on_left = left;
        n = 5'(ML * pass + lane);
      end
      col_angle = phase == ROW ? column_angle(blk.trh, blk.lw, column) : column_angle(blk.trv, blk.lh, row);
      bnd_angle = on_left ? boundary_angle(blk.trv, blk.lh, n) : boundary_angle(blk.trh, blk.lw, n);
      wrap = (8'd16 << lsize[lane]) + 8'd2;
      sum = {1'b0, angle[lane]} + {1'b0, step[lane]};
      if (!sine[lane])
        sum[8:7] = 2'd0;
      else if (sum >= {1'b0, wrap})
        sum = sum - {1'b0, wrap};
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        candidate[lane] <= row < 5'd4 && column < 5'd4 && mask[{row[1:0], column[1:0]}];
        lane_left[lane] <= on_left;
        if (phase != BOUNDARY) begin
          {sine[lane], lsize[lane], angle[lane]} <= col_angle;
          negate[lane] <= 1'b0;
        end else if (k == '0) begin
          {sine[lane], lsize[lane], step[lane], angle[lane]} <= bnd_angle;
          negate[lane] <= 1'b0;
        end else begin
          angle[lane] <= sum[7:0];
          negate[lane] <= (on_left ? blk.trv : blk.trh) == TR_DCT8 && !negate[lane];
        end
      end
    end

    spe_basis_rom u_rom (
      .sine      (sine[lane]),
      .lsize     (lsize[lane]),
      .angle     (angle[lane]),
      .negate    (negate[lane]),
      .magnitude (rom_magnitude),
      .negative  (rom_negative)
    );

    always_ff @(posedge clk) begin
      magnitude_p[lane] <= rom_magnitude;
      negative_p[lane] <= rom_negative;
      candidate_p[lane] <= candidate[lane];
      lane_left_p[lane] <= lane_left[lane];
    end

    // candidates enter positive: a negative one takes the negated basis
    assign word_index = op_prep.kind == KIND_ROW ? 4'(ML * op_prep.half) + reverse(4'(lane)) : 4'(ML * op_prep.half + lane);
    assign coef = word_p[16 * word_index +: 16];
    assign flip = negative_p[lane] ^ (op_prep.kind != KIND_BOUNDARY && candidate_p[lane] && coef[15]);

    always_ff @(posedge clk) begin
      if (op_prep.kind == KIND_BOUNDARY)
        operand_m[lane] <= lane_left_p[lane] ? left_value_p : top_value_p;
      else
        operand_m[lane] <= coef;
      basis_m[lane] <= flip ? -$signed({1'b0, magnitude_p[lane]}) : $signed({1'b0, magnitude_p[lane]});
      // the product is formed by basis nibble and summed a cycle later,
      // because a whole 16x8 product leaves no margin at the slow corner
      product_low[lane] <= operand_m[lane] * $signed({1'b0, basis_m[lane][3:0]});
      product_high[lane] <= operand_m[lane] * $signed(basis_m[lane][7:4]);
      product_t[lane] <= PROD_W'(product_high[lane] <<< 4) + PROD_W'(product_low[lane]);
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    if (rst) begin
      op_read <= '0;
      op_prep <= '0;
      op_mult <= '0;
      op_sum <= '0;
      op_tree <= '0;
      op_acc <= '0;
    end else begin
      op_read <= op_issue;
      op_prep <= op_read;
      op_mult <= op_prep;
      op_sum <= op_mult;
      op_tree <= op_sum;
      op_acc <= op_tree;
    end
    top_value_r <= top_value;
    left_value_r <= left_value;
    top_value_p <= top_value_r;
    left_value_p <= left_value_r;
    word_p <= bank_rdata;
  end

  // first two tree levels: lanes ML/2 apart, then ML/4 apart
  for (genvar lane = 0; lane < ML; lane++) begin : g_tree
    int tap;

    if (lane < ML / 2) begin : g_level1
      assign level1[lane] = SUM_W'(product_t[lane]) + SUM_W'(product_t[lane + ML / 2]);
    end else begin : g_level1_none
      assign level1[lane] = '0;
    end

    if (lane < ML / 4) begin : g_level2
      assign level2[lane] = level1[lane] + level1[lane + ML / 4];
    end else begin : g_level2_none
      assign level2[lane] = '0;
    end

    // the column fold of a word uses log2(ML / W) levels, a row sum log2(W)
    always_comb begin
      if (op_tree.kind == KIND_COLUMN)
        tap = LOG_ML - ((int'(op_tree.lw) + 2 < LOG_ML) ? int'(op_tree.lw) + 2 : LOG_ML);
      else if (op_tree.kind == KIND_ROW)
        tap = (int'(op_tree.lw) + 2 < LOG_ML) ? int'(op_tree.lw) + 2 : LOG_ML;
      else
        tap = 0;
    end

    always_ff @(posedge clk) begin
      if (tap == 0)
        reduced_a[lane] <= SUM_W'(product_t[lane]);
      else if (tap == 1)
        reduced_a[lane] <= level1[lane];
      else
        reduced_a[lane] <= level2[lane];
    end
  end

  // row sums: the levels past the second here, rounding and rows longer
  // than a word one cycle later
  logic signed [SUM_W-1:0]  row_sum [4];
  logic signed [SUM_W-1:0]  row_sum_q [4];
  logic signed [ACC1_W-1:0] row_total [4];
  logic signed [COEF_W-1:0] row_clipped [4];
  logic [4:0]               row_base;
  logic                     row_long;
  int                       row_levels;
  mac_op_t                  op_row;

  always_comb begin
    row_levels = (int'(op_acc.lw) + 2 < LOG_ML ? int'(op_acc.lw) + 2 : LOG_ML) - 2;
    for (int e = 0; e < 4; e++)
      row_sum[e] = reduced_a[e];
    if (row_levels == 1 && LOG_ML == 4) begin
      row_sum[0] = reduced_a[0] + reduced_a[2];
      row_sum[1] = reduced_a[1] + reduced_a[3];
    end
    if (row_levels == 1 && LOG_ML == 3)
      row_sum[0] = reduced_a[0] + reduced_a[1];
    if (row_levels == 2)
      row_sum[0] = reduced_a[0] + reduced_a[1] + reduced_a[2] + reduced_a[3];
  end

  always_ff @(posedge clk) begin
    if (rst)
      op_row <= '0;
    else
      op_row <= (op_acc.valid && op_acc.kind == KIND_ROW) ? op_acc : '0;
    if (op_acc.valid && op_acc.kind == KIND_ROW)
      for (int e = 0; e < 4; e++)
        row_sum_q[e] <= row_sum[e];
  end

  always_comb begin
    row_long = int'(op_row.lw) + 2 > LOG_ML;
    row_base = 5'(({op_row.word, 4'd0} + 10'(ML * op_row.half)) >> ({1'b0, op_row.lw} + 3'd2));
    for (int e = 0; e < 4; e++)
      row_total[e] = ACC1_W'(row_sum_q[e]) + ACC1_W'(64);
    if (row_long)
      row_total[0] = (op_row.first ? ACC1_W'(64) : row_acc) + ACC1_W'(row_sum_q[0]);
    for (int e = 0; e < 4; e++)
      row_clipped[e] = clip16(row_total[e] >>> 7);
  end

  // column and boundary accumulators
  for (genvar slot = 0; slot < 16; slot++) begin : g_acc
    logic active;
    logic first;
    logic column;
    logic signed [ACC1_W-1:0] base;

    always_comb begin
      active = 1'b0;
      if (op_acc.kind == KIND_COLUMN) begin
        if (HALVES == 2 && op_acc.lw >= 2'd2)
          active = (slot / ML) == int'(op_acc.half);
        else if (slot < ML)
          active = slot < (4 << op_acc.lw);
      end else if (op_acc.kind == KIND_BOUNDARY && slot < ML) begin
        active = 1'b1;
      end
    end

    // own copies of the first and kind bits, because one flop driving all
    // sixteen 28-bit adders costs a buffer tree on the accumulator path
    always_ff @(posedge clk) begin
      if (rst) begin
        first <= 1'b0;
        column <= 1'b1;
      end else begin
        first <= op_tree.first;
        column <= op_tree.kind == KIND_COLUMN;
      end
    end

    // an inactive slot adds a lane anyway, since neither its accumulator
    // nor its stores take the sum
    always_comb begin
      if (!first)
        base = acc[slot];
      else
        base = column ? ACC1_W'(64) : ACC1_W'(512);
      acc_next[slot] = base + ACC1_W'(reduced_a[slot % ML]);
    end

    always_ff @(posedge acc_clk)
      if (op_acc.valid && active)
        acc[slot] <= acc_next[slot];

    assign slot_active[slot] = active;
    assign column_clipped[slot] = clip16(acc_next[slot] >>> 7);
  end

  // boundary results, turned so that lane i lands on position i mod ML
  for (genvar lane = 0; lane < ML; lane++) begin : g_result
    assign result[lane] = RES_W'(acc_next[lane] >>> 10);
  end

  // lane rotation, decoded a cycle ahead
  logic rotate_4;
  logic rotate_8;

  always_ff @(posedge clk) begin
    rotate_4 <= op_tree.left && !op_tree.side && op_tree.lw == 2'd0 && LOG_ML > 2;
    rotate_8 <= op_tree.left && !op_tree.side && op_tree.lw == 2'd1 && LOG_ML > 3;
  end

  for (genvar lane = 0; lane < ML; lane++) begin : g_rotate
    always_comb begin
      if (rotate_4)
        rotated[lane] = result[(lane - 4 + ML) % ML];
      else if (rotate_8)
        rotated[lane] = result[(lane - 8 + ML) % ML];
      else
        rotated[lane] = result[lane];
    end
  end

  // a and b stores
  spe_clock_gate u_ab_gate (
    .clk         (clk),
    .enable      ((op_acc.valid && op_acc.kind == KIND_COLUMN) || op_row.valid),
    .test_enable (scan_en),
    .gated_clk   (ab_clk)
  );

  spe_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (op_acc.valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  for (genvar index = 0; index < 32; index++) begin : g_ab
    logic write_a;
    logic write_b;
    logic signed [COEF_W-1:0] b_value;

    always_comb begin
      write_a = op_acc.valid && op_acc.kind == KIND_COLUMN && op_acc.last && slot_active[index % 16]
                && (index / 16) == int'(op_acc.lw == 2'd3 && op_acc.word[0]);
      write_b = 1'b0;
      b_value = row_clipped[0];
      if (op_row.valid) begin
        if (row_long) begin
          write_b = op_row.last && 5'(index) == row_base;
        end else if (op_row.lw == 2'd0 && LOG_ML == 4) begin
          write_b = 5'(index) >> 2 == row_base >> 2;
          b_value = row_clipped[{index[0], index[1]}];
        end else if (op_row.lw == 2'd0) begin
          write_b = 5'(index) >> 1 == row_base >> 1;
          b_value = row_clipped[index % 2];
        end else if (op_row.lw == 2'd1 && LOG_ML == 4) begin
          write_b = 5'(index) >> 1 == row_base >> 1;
          b_value = row_clipped[index % 2];
        end else begin
          write_b = 5'(index) == row_base;
        end
      end
    end

    always_ff @(posedge ab_clk) begin
      if (write_a)
        a_store[index] <= column_clipped[index % 16];
      if (write_b)
        b_store[index] <= b_value;
    end

    always_ff @(posedge clk) begin
      if (rst || take) begin
        a_ready[index] <= 1'b0;
        b_ready[index] <= 1'b0;
      end else begin
        if (write_a)
          a_ready[index] <= 1'b1;
        if (write_b)
          b_ready[index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge ab_clk)
    if (op_row.valid && row_long)
      row_acc <= row_total[0];

  // output residual
  logic out_load;
  logic out_write;

  assign out_load = issue && boundary_start;
  assign out_write = op_acc.valid && op_acc.kind == KIND_BOUNDARY;

  spe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || out_write),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  logic [LANES:0]   top_mask;
  logic [LANES:0]   all_mask;
  logic [LANES-1:0] pass_mask;
  logic [LANES-1:0] write_mask;
  logic [LANES-1:0] write_mask_q;

  logic [5:0] mask_width;
  logic [6:0] mask_height;
  logic [6:0] mask_start;

  // decoded from the tree stage and registered, so the accumulate stage
  // sees a ready mask
  assign mask_width = 6'd4 << op_tree.lw;
  assign mask_height = 7'd4 << op_tree.lh;
  assign mask_start = (op_tree.left ? {1'b0, mask_width} : 7'd0) + 7'(ML * op_tree.pass);

  always_comb begin
    top_mask = (65'd1 << mask_width) - 65'd1;
    all_mask = (65'd1 << ({1'b0, mask_width} + mask_height)) - 65'd1;
    pass_mask = LANES'({ML{1'b1}}) << mask_start;
    if (op_tree.side) begin
      write_mask = '0;
      if ({1'b0, op_tree.k} == mask_width - 6'd1)
        write_mask = write_mask | top_mask[LANES-1:0];
      if ({2'b0, op_tree.k} == mask_height - 7'd1)
        write_mask = write_mask | (all_mask[LANES-1:0] & ~top_mask[LANES-1:0]);
    end else if (op_tree.left) begin
      write_mask = ({2'b0, op_tree.k} == mask_height - 7'd1) ? pass_mask & all_mask[LANES-1:0] & ~top_mask[LANES-1:0] : '0;
    end else begin
      write_mask = ({1'b0, op_tree.k} == mask_width - 6'd1) ? pass_mask & top_mask[LANES-1:0] : '0;
    end
  end

  always_ff @(posedge clk)
    write_mask_q <= write_mask;

  // the residual is held inverted: the library flop has a QN output only,
  // and this keeps an inverter off every one of the 1,152 port bits
  for (genvar p = 0; p < LANES; p++) begin : g_out
    logic write;

    assign write = write_mask_q[p];

    always_ff @(posedge out_clk) begin
      if (out_load)
        r_store[p] <= '1;
      else if (out_write && write)
        r_store[p] <= ~rotated[p % ML];
    end

    assign out_r[p] = ~r_store[p];
  end

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      out_blk <= blk;
      out_cand <= cand_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (op_acc.valid && op_acc.final_op)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

endmodule
