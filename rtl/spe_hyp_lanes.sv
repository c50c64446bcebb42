module spe_hyp_lanes
  import spe_pkg::*;
#(
  parameter int LANE_BITS  = 18,
  parameter int ENTRY_BITS = 13
) (
  input  logic                                clk,
  input  logic                                scan_en,

  input  logic [1:0]                          blk_gbits,
  input  logic                                mask_load,
  input  logic [LANES-1:0]                    bnd_avail,
  input  logic signed [LANES-1:0][DIFF_W-1:0] bnd_d,
  input  logic signed [LANES-1:0][RES_W-1:0]  mac_out_r,

  input  logic                                op_valid,
  input  logic                                op_twin,
  input  logic                                op_group,
  input  logic [1:0]                          op_lane_bit,
  input  logic                                op_sub,
  input  logic [TMPL_WORD-1:0]                tr_data,

  output logic [LANES-1:0][LANE_BITS-1:0]     lane_value,
  output logic [LANES-1:0][ENTRY_BITS-1:0]    twin_value
);

  localparam int QUADRANTS      = 4;
  localparam int QUADRANT_LANES = LANES / QUADRANTS;
  localparam int COPY_SHIFTS    = 3;

  // lanes that count, with the positions replicated into every group slot
  logic [LANES-1:0] count_mask;
  logic [LANES-1:0] count_mask_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    always_comb begin
      case (blk_gbits)
        2'd0:    count_mask_next[lane] = bnd_avail[lane];
        2'd1:    count_mask_next[lane] = bnd_avail[lane % 32];
        2'd2:    count_mask_next[lane] = bnd_avail[lane % 16];
        default: count_mask_next[lane] = bnd_avail[lane % 8];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mask_load) begin
      count_mask <= count_mask_next;
    end
  end

  // operation stage next to the template register, with the lane controls
  // registered per lane or lane pair to keep the global fanout out of the update loop
  localparam int PAIRS = LANES / 2;

  logic [LANES-1:0]                  add_mask;
  logic [LANES-1:0]                  take_diff;
  logic [PAIRS-1:0]                  negate;
  logic [PAIRS-1:0]                  keep;
  logic [PAIRS-1:0][COPY_SHIFTS-1:0] copy;
  logic                              update;
  logic                              load;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_control
    localparam logic [5:0] INDEX = 6'(lane);

    logic add;

    assign add = op_valid && !op_twin && count_mask[lane] && (!op_group || INDEX[3 + op_lane_bit]);

    always_ff @(posedge clk) begin
      add_mask[lane]  <= add;
      take_diff[lane] <= op_valid && op_twin && count_mask_next[lane];
    end
  end

  // Both lanes of a pair share one group slot position, so they copy alike. The
  // negate is not masked, because a lane without its add takes ~0 + 1 = 0.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_control
    localparam logic [5:0] INDEX = 6'(2 * pair);

    logic group_lane;

    assign group_lane = op_group && INDEX[3 + op_lane_bit];

    always_ff @(posedge clk) begin
      negate[pair] <= op_valid && !op_twin && op_sub;
      keep[pair]   <= !(op_valid && (op_twin || group_lane));
    end

    for (genvar b = 0; b < COPY_SHIFTS; b++) begin : g_copy
      always_ff @(posedge clk) begin
        copy[pair][b] <= INDEX[3 + b] && op_valid && op_group && op_lane_bit == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    update <= op_valid;
    load   <= op_valid && op_twin;
  end

  // The load operands come from the MAC array and the neighbor fetch, across the
  // macro. Their difference is registered here a cycle before the load, while both
  // channels still hold the payload, so the long wires stay out of the lane adder.
  logic [LANES-1:0][LANE_BITS-1:0] load_value;

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_load
    logic load_clk;

    spe_clock_gate u_gate (
      .clk         (clk),
      .enable      (op_valid && op_twin),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    for (genvar i = 0; i < QUADRANT_LANES; i++) begin : g_lane
      localparam int LANE = q * QUADRANT_LANES + i;

      always_ff @(posedge load_clk) begin
        load_value[LANE] <= LANE_BITS'($signed(bnd_d[LANE])) - LANE_BITS'($signed(mac_out_r[LANE]));
      end
    end
  end

  logic [LANES-1:0][ENTRY_BITS-1:0] tmpl;

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_tmpl
    logic tmpl_clk;

    spe_clock_gate u_gate (
      .clk         (clk),
      .enable      (op_valid),
      .test_enable (scan_en),
      .gated_clk   (tmpl_clk)
    );

    // entries stay within 13 bits, so the upper bits of each word are not kept
    for (genvar i = 0; i < QUADRANT_LANES; i++) begin : g_entry
      localparam int LANE = q * QUADRANT_LANES + i;

      always_ff @(posedge tmpl_clk) begin
        tmpl[LANE] <= tr_data[LANE*TMPL_W +: ENTRY_BITS];
      end
    end
  end

  // lane and twin registers
  logic [LANES-1:0][LANE_BITS-1:0]  lane_next;
  logic [LANES-1:0][ENTRY_BITS-1:0] twin_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [5:0] INDEX = 6'(lane);

    logic signed [ENTRY_BITS-1:0] entry;
    logic [LANE_BITS-1:0]         copied;
    logic [LANE_BITS-1:0]         augend;
    logic [LANE_BITS-1:0]         addend;
    logic                         carry;
    logic [LANE_BITS:0]           sum;

    assign entry = tmpl[lane];

    // a group operation copies the lane 8, 16 or 32 below and adds the template
    always_comb begin
      copied = '0;
      for (int b = 0; b < COPY_SHIFTS; b++) begin
        if (INDEX[3 + b]) begin
          copied = copied | (lane_value[lane ^ (8 << b)] & {LANE_BITS{copy[lane/2][b]}});
        end
      end
    end

    // the load passes through the lane adder with nothing added
    assign augend = (load_value[lane] & {LANE_BITS{take_diff[lane]}})
                  | (lane_value[lane] & {LANE_BITS{keep[lane/2]}})
                  | copied;
    assign addend = (LANE_BITS'(entry) & {LANE_BITS{add_mask[lane]}}) ^ {LANE_BITS{negate[lane/2]}};
    assign carry  = negate[lane/2];

    // the carry enters through a constant low bit, so the sum stays a two-operand add
    assign sum             = {augend, 1'b1} + {addend, carry};
    assign lane_next[lane] = sum[LANE_BITS:1];

    assign twin_next[lane] = count_mask[lane] ? entry : '0;
  end

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_bank
    logic                                     lane_clk;
    logic                                     twin_clk;
    logic [QUADRANT_LANES-1:0][LANE_BITS-1:0]  lane_bank;
    logic [QUADRANT_LANES-1:0][ENTRY_BITS-1:0] twin_bank;

    spe_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    spe_clock_gate u_twin_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (twin_clk)
    );

    // the add mask is zero between operations, so an open gate only adds zero
    always_ff @(posedge lane_clk) begin
      lane_bank <= lane_next[q*QUADRANT_LANES +: QUADRANT_LANES];
    end

    always_ff @(posedge twin_clk) begin
      twin_bank <= twin_next[q*QUADRANT_LANES +: QUADRANT_LANES];
    end

    assign lane_value[q*QUADRANT_LANES +: QUADRANT_LANES] = lane_bank;
    assign twin_value[q*QUADRANT_LANES +: QUADRANT_LANES] = twin_bank;
  end

endmodule
