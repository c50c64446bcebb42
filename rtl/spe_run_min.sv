module spe_run_min
  import spe_pkg::*;
#(
  parameter int COST_BITS = 23
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [7:0][COST_BITS-1:0] cost_pair,
  input  logic [7:0]                cost_pair_twin,
  input  logic                      cost_eval,
  input  logic                      cost_first,
  input  logic                      cost_last,
  input  logic [1:0]                cost_gbits,

  input  logic                      alloc_valid,
  output logic                      alloc_ready,
  input  logic [3:0]                alloc_tag,
  input  logic [15:0]               alloc_mask,
  input  logic [3:0]                alloc_count,
  input  logic [2:0]                alloc_walk_bits,

  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [31:0]               res_word
);

  localparam int GROUPS = 8;
  localparam int STEP_W = 7;

  // step of the evaluation, as its Gray code
  logic [STEP_W-1:0] step;
  logic [STEP_W-1:0] step_now;
  logic [STEP_W-1:0] gray_now;

  assign step_now = cost_first ? '0 : step;
  assign gray_now = step_now ^ (step_now >> 1);

  always_ff @(posedge clk) begin
    if (cost_eval) begin
      step <= step_now + STEP_W'(1);
    end
  end

  // best hypothesis per group
  logic [GROUPS-1:0][COST_BITS-1:0] best_cost;
  logic [GROUPS-1:0][STEP_W-1:0] best_gray;
  logic [GROUPS-1:0]             best_twin;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic take;

    assign take = cost_first || cost_pair[g] < best_cost[g];

    always_ff @(posedge clk) begin
      if (cost_eval && take) begin
        best_cost[g] <= cost_pair[g];
        best_gray[g] <= gray_now;
        best_twin[g] <= cost_pair_twin[g];
      end
    end
  end

  // reduction across groups after the last step
  logic       reduce_valid;
  logic [1:0] reduce_gbits;

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= cost_last;
    end
  end

  always_ff @(posedge clk) begin
    reduce_gbits <= cost_gbits;
  end

  logic [3:0][COST_BITS-1:0] pair_cost;
  logic [3:0][STEP_W-1:0] pair_gray;
  logic [3:0]             pair_twin;
  logic [3:0]             pair_index;
  logic                   pair_valid;
  logic [1:0]             pair_gbits;

  for (genvar m = 0; m < 4; m++) begin : g_pair
    logic upper;

    assign upper = (2 * m + 1 < (1 << reduce_gbits)) && (best_cost[2*m+1] < best_cost[2*m]);

    always_ff @(posedge clk) begin
      pair_cost[m]  <= upper ? best_cost[2*m+1] : best_cost[2*m];
      pair_gray[m]  <= upper ? best_gray[2*m+1] : best_gray[2*m];
      pair_twin[m]  <= upper ? best_twin[2*m+1] : best_twin[2*m];
      pair_index[m] <= upper;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= reduce_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_gbits <= reduce_gbits;
  end

  logic [1:0][COST_BITS-1:0] quad_cost;
  logic [1:0][STEP_W-1:0] quad_gray;
  logic [1:0]             quad_twin;
  logic [1:0][1:0]        quad_index;
  logic                   quad_valid;
  logic [1:0]             quad_gbits;

  for (genvar m = 0; m < 2; m++) begin : g_quad
    logic upper;

    assign upper = (4 * m + 2 < (1 << pair_gbits)) && (pair_cost[2*m+1] < pair_cost[2*m]);

    always_ff @(posedge clk) begin
      quad_cost[m]  <= upper ? pair_cost[2*m+1] : pair_cost[2*m];
      quad_gray[m]  <= upper ? pair_gray[2*m+1] : pair_gray[2*m];
      quad_twin[m]  <= upper ? pair_twin[2*m+1] : pair_twin[2*m];
      quad_index[m] <= upper ? {1'b1, pair_index[2*m+1]} : {1'b0, pair_index[2*m]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_gbits <= pair_gbits;
  end

  // result queue, one entry from the start of a block until its word is taken
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][3:0]  entry_tag;
  logic [DEPTH-1:0][15:0] entry_mask;
  logic [DEPTH-1:0][3:0]  entry_count;
  logic [DEPTH-1:0][2:0]  entry_walk_bits;
  logic [DEPTH-1:0][7:0]  entry_signs;
  logic [DEPTH-1:0]       entry_done;
  logic [1:0]             alloc_ptr;
  logic [1:0]             done_ptr;
  logic [1:0]             head_ptr;
  logic [2:0]             used;

  // winner of the block
  logic              upper;
  logic [2:0]        group;
  logic [STEP_W-1:0] gray;
  logic              twin;
  logic [2:0]        walk_bits;
  logic [7:0]        signs;

  assign upper     = (quad_gbits == 2'd3) && (quad_cost[1] < quad_cost[0]);
  assign group     = upper ? {1'b1, quad_index[1]} : {1'b0, quad_index[0]};
  assign gray      = upper ? quad_gray[1] : quad_gray[0];
  assign twin      = upper ? quad_twin[1] : quad_twin[0];
  assign walk_bits = entry_walk_bits[done_ptr];

  always_comb begin
    signs = (8'(group) << (4'(walk_bits) + 4'd1)) | 8'({gray, 1'b0}) | 8'(twin);
    if (entry_count[done_ptr] == 4'd0) begin
      signs = 8'd0;
    end
  end

  logic pop;

  assign alloc_ready = used != 3'(DEPTH);
  assign res_valid   = entry_done[head_ptr];
  assign res_word    = {entry_tag[head_ptr], entry_mask[head_ptr], entry_count[head_ptr], entry_signs[head_ptr]};
  assign pop         = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr  <= '0;
      done_ptr   <= '0;
      head_ptr   <= '0;
      used       <= '0;
      entry_done <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + 2'(alloc_valid);
      done_ptr  <= done_ptr + 2'(quad_valid);
      head_ptr  <= head_ptr + 2'(pop);
      used      <= used + 3'(alloc_valid) - 3'(pop);
      if (pop) begin
        entry_done[head_ptr] <= 1'b0;
      end
      if (quad_valid) begin
        entry_done[done_ptr] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_tag[alloc_ptr]       <= alloc_tag;
      entry_mask[alloc_ptr]      <= alloc_mask;
      entry_count[alloc_ptr]     <= alloc_count;
      entry_walk_bits[alloc_ptr] <= alloc_walk_bits;
    end
    if (quad_valid) begin
      entry_signs[done_ptr] <= signs;
    end
  end

  // checks, after the first reset
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(alloc_valid && !alloc_ready));
      assert (!(quad_valid && (entry_done[done_ptr] || done_ptr == alloc_ptr && used == 3'd0)));
    end
  end

endmodule
