module spe_cost_tree
  import spe_pkg::*;
#(
  parameter int LANE_BITS  = 18,
  parameter int ENTRY_BITS = 13,
  parameter int COST_BITS  = 23
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic [LANES-1:0][LANE_BITS-1:0]   lane_value,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]  twin_value,
  input  logic                              lane_eval,
  input  logic                              lane_first,
  input  logic                              lane_last,
  input  logic [1:0]                        lane_gbits,

  output logic [7:0][COST_BITS-1:0]         cost_pair,
  output logic [7:0]                        cost_pair_twin,
  output logic                              cost_eval,
  output logic                              cost_first,
  output logic                              cost_last,
  output logic [1:0]                        cost_gbits
);

  // A lane stays within 2^17 in magnitude, so a sum of 2^k lanes fits in
  // LANE_BITS - 1 + k bits.
  localparam int QUAD_BITS = LANE_BITS + 1;
  localparam int OCT_BITS  = LANE_BITS + 2;
  localparam int HEX_BITS  = LANE_BITS + 3;

  // |x| = (x ^ s) + s, with the four sign bits added into the sum of four lanes
  function automatic logic [QUAD_BITS-1:0] quad_sum(input logic [3:0][LANE_BITS-1:0] value);
    logic [QUAD_BITS-1:0] sum;
    logic [LANE_BITS-1:0] lane;
    logic                 sign;

    sum = '0;
    for (int i = 0; i < 4; i++) begin
      lane = value[i];
      sign = lane[LANE_BITS-1];
      sum  = sum + QUAD_BITS'(lane ^ {LANE_BITS{sign}}) + QUAD_BITS'(sign);
    end
    return sum;
  endfunction

  // flags along the stages
  logic [3:0]      eval_pipe;
  logic [3:0]      last_pipe;
  logic [3:0]      first_pipe;
  logic [3:0][1:0] gbits_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      eval_pipe <= '0;
      last_pipe <= '0;
    end else begin
      eval_pipe <= {eval_pipe[2:0], lane_eval};
      last_pipe <= {last_pipe[2:0], lane_last};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[2:0], lane_first};
    gbits_pipe <= {gbits_pipe[2:0], lane_gbits};
  end

  assign cost_eval  = eval_pipe[3];
  assign cost_first = first_pipe[3];
  assign cost_last  = last_pipe[3];
  assign cost_gbits = gbits_pipe[3];

  // walked tree, straight from the lane registers
  logic [15:0][QUAD_BITS-1:0] walked_quad;
  logic [7:0][OCT_BITS-1:0]   walked_oct;
  logic [3:0][HEX_BITS-1:0]   walked_hex;
  logic [7:0][COST_BITS-1:0]  walked_cost;

  for (genvar m = 0; m < 16; m++) begin : g_walked_quad
    always_ff @(posedge clk) begin
      walked_quad[m] <= quad_sum(lane_value[4*m +: 4]);
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_walked_sums
    logic [1:0][OCT_BITS-1:0] oct;

    assign oct[0] = OCT_BITS'(walked_quad[4*m]) + OCT_BITS'(walked_quad[4*m+1]);
    assign oct[1] = OCT_BITS'(walked_quad[4*m+2]) + OCT_BITS'(walked_quad[4*m+3]);

    always_ff @(posedge clk) begin
      walked_oct[2*m]   <= oct[0];
      walked_oct[2*m+1] <= oct[1];
      walked_hex[m]     <= HEX_BITS'(oct[0]) + HEX_BITS'(oct[1]);
    end
  end

  // twin tree, one stage longer because the twin add does not fit in front of
  // the absolute values and the four-lane sum
  logic [LANES-1:0][LANE_BITS-1:0] twin_lane;
  logic [15:0][QUAD_BITS-1:0]      twin_quad;
  logic [7:0][OCT_BITS-1:0]        twin_oct;
  logic [3:0][HEX_BITS-1:0]        twin_hex;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_twin_lane
    always_ff @(posedge clk) begin
      twin_lane[lane] <= lane_value[lane] + LANE_BITS'($signed(twin_value[lane]));
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_twin_quad
    always_ff @(posedge clk) begin
      twin_quad[m] <= quad_sum(twin_lane[4*m +: 4]);
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_twin_sums
    logic [1:0][OCT_BITS-1:0] oct;

    assign oct[0] = OCT_BITS'(twin_quad[4*m]) + OCT_BITS'(twin_quad[4*m+1]);
    assign oct[1] = OCT_BITS'(twin_quad[4*m+2]) + OCT_BITS'(twin_quad[4*m+3]);

    always_ff @(posedge clk) begin
      twin_oct[2*m]   <= oct[0];
      twin_oct[2*m+1] <= oct[1];
      twin_hex[m]     <= HEX_BITS'(oct[0]) + HEX_BITS'(oct[1]);
    end
  end

  // Each group cost is the sum of up to four terms, picked by the group size. The
  // picks are decoded a stage ahead, one flop per group and term of each tree,
  // because the group size would otherwise fan out to every bit of the sums.
  logic [7:0][3:0][HEX_BITS-1:0] walked_term;
  logic [7:0][3:0][HEX_BITS-1:0] twin_term;

  for (genvar g = 0; g < 8; g++) begin : g_term
    for (genvar t = 0; t < 4; t++) begin : g_slot
      wire [3:0] walked_pick;
      wire [3:0] twin_pick;

      for (genvar k = 0; k < 4; k++) begin : g_pick
        logic walked_select;
        logic twin_select;

        if ((k == 3 && t == 0) || (k == 2 && t == 0 && g < 4) || (k == 1 && t < 2 && g < 2) || (k == 0 && g == 0)) begin : g_used
          always_ff @(posedge clk) begin
            walked_select <= gbits_pipe[0] == 2'(k);
            twin_select   <= gbits_pipe[1] == 2'(k);
          end
        end else begin : g_unused
          assign walked_select = 1'b0;
          assign twin_select   = 1'b0;
        end

        assign walked_pick[k] = walked_select;
        assign twin_pick[k]   = twin_select;
      end

      assign walked_term[g][t] = ({HEX_BITS{walked_pick[3]}} & HEX_BITS'(walked_oct[g]))
                               | ({HEX_BITS{walked_pick[2]}} & walked_hex[g % 4])
                               | ({HEX_BITS{walked_pick[1]}} & walked_hex[(2*g + t) % 4])
                               | ({HEX_BITS{walked_pick[0]}} & walked_hex[t]);
      assign twin_term[g][t]   = ({HEX_BITS{twin_pick[3]}} & HEX_BITS'(twin_oct[g]))
                               | ({HEX_BITS{twin_pick[2]}} & twin_hex[g % 4])
                               | ({HEX_BITS{twin_pick[1]}} & twin_hex[(2*g + t) % 4])
                               | ({HEX_BITS{twin_pick[0]}} & twin_hex[t]);
    end
  end

  // walked costs, one stage ahead of the twin costs
  for (genvar g = 0; g < 8; g++) begin : g_walked_cost
    always_ff @(posedge clk) begin
      walked_cost[g] <= COST_BITS'(walked_term[g][0]) + COST_BITS'(walked_term[g][1])
                      + COST_BITS'(walked_term[g][2]) + COST_BITS'(walked_term[g][3]);
    end
  end

  // The twin terms less the walked cost form one difference, so that the compare
  // does not wait for the twin sum. Ties go to the walked hypothesis.
  for (genvar g = 0; g < 8; g++) begin : g_pair
    logic [3:0][HEX_BITS-1:0] term;
    logic [COST_BITS-1:0]     twin_cost;
    logic [COST_BITS+1:0]     margin;
    logic                     walked_wins;

    assign term        = twin_term[g];
    assign twin_cost   = COST_BITS'(term[0]) + COST_BITS'(term[1]) + COST_BITS'(term[2]) + COST_BITS'(term[3]);
    assign margin      = (COST_BITS+2)'(term[0]) + (COST_BITS+2)'(term[1]) + (COST_BITS+2)'(term[2])
                       + (COST_BITS+2)'(term[3]) - (COST_BITS+2)'(walked_cost[g]);
    assign walked_wins = !margin[COST_BITS+1];

    always_ff @(posedge clk) begin
      cost_pair[g]      <= walked_wins ? walked_cost[g] : twin_cost;
      cost_pair_twin[g] <= !walked_wins;
    end
  end

endmodule
