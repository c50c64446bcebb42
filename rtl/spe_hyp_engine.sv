module spe_hyp_engine
  import spe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                mac_out_valid,
  output logic                                mac_out_ready,
  input  blk_t                                mac_out_blk,
  input  cand_t                               mac_out_cand,
  input  logic signed [LANES-1:0][RES_W-1:0]  mac_out_r,

  input  logic                                bnd_valid,
  output logic                                bnd_ready,
  input  logic [3:0]                          bnd_tag,
  input  logic signed [LANES-1:0][DIFF_W-1:0] bnd_d,
  input  logic [LANES-1:0]                    bnd_avail,

  input  logic                                tmpl_done,
  input  logic                                tw_valid,
  output logic                                read_done,
  output logic                                read_done_half,
  output logic                                walk_start,
  output logic [7:0]                          reads_left,
  output logic                                tr_en,
  output logic [5:0]                          tr_addr,
  input  logic [TMPL_WORD-1:0]                tr_data,

  output logic                                res_valid,
  input  logic                                res_ready,
  output logic [31:0]                         res_word
);

  // widths from the model's bounds, narrower than the package's
  localparam int LANE_BITS  = 18;
  localparam int ENTRY_BITS = 13;
  localparam int COST_BITS  = 23;

  logic        alloc_valid;
  logic        alloc_ready;
  logic [3:0]  alloc_tag;
  logic [15:0] alloc_mask;
  logic [3:0]  alloc_count;
  logic [2:0]  alloc_walk_bits;
  logic [1:0]  blk_gbits;
  logic        mask_load;
  logic        op_valid;
  logic        op_twin;
  logic        op_group;
  logic [1:0]  op_lane_bit;
  logic        op_sub;
  logic        lane_eval;
  logic        lane_first;
  logic        lane_last;
  logic [1:0]  lane_gbits;

  spe_walk_ctrl u_walk (
    .clk             (clk),
    .rst             (rst),
    .mac_out_valid   (mac_out_valid),
    .mac_out_ready   (mac_out_ready),
    .mac_out_blk     (mac_out_blk),
    .mac_out_cand    (mac_out_cand),
    .bnd_valid       (bnd_valid),
    .bnd_ready       (bnd_ready),
    .bnd_tag         (bnd_tag),
    .tmpl_done       (tmpl_done),
    .tw_valid        (tw_valid),
    .read_done       (read_done),
    .read_done_half  (read_done_half),
    .walk_start      (walk_start),
    .reads_left      (reads_left),
    .tr_en           (tr_en),
    .tr_addr         (tr_addr),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_tag       (alloc_tag),
    .alloc_mask      (alloc_mask),
    .alloc_count     (alloc_count),
    .alloc_walk_bits (alloc_walk_bits),
    .blk_gbits       (blk_gbits),
    .mask_load       (mask_load),
    .op_valid        (op_valid),
    .op_twin         (op_twin),
    .op_group        (op_group),
    .op_lane_bit     (op_lane_bit),
    .op_sub          (op_sub),
    .lane_eval       (lane_eval),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_gbits      (lane_gbits)
  );

  logic [LANES-1:0][LANE_BITS-1:0]  lane_value;
  logic [LANES-1:0][ENTRY_BITS-1:0] twin_value;

  spe_hyp_lanes #(
    .LANE_BITS  (LANE_BITS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_lanes (
    .clk         (clk),
    .scan_en     (scan_en),
    .blk_gbits   (blk_gbits),
    .mask_load   (mask_load),
    .bnd_avail   (bnd_avail),
    .bnd_d       (bnd_d),
    .mac_out_r   (mac_out_r),
    .op_valid    (op_valid),
    .op_twin     (op_twin),
    .op_group    (op_group),
    .op_lane_bit (op_lane_bit),
    .op_sub      (op_sub),
    .tr_data     (tr_data),
    .lane_value  (lane_value),
    .twin_value  (twin_value)
  );

  logic [7:0][COST_BITS-1:0] cost_pair;
  logic [7:0]                cost_pair_twin;
  logic                      cost_eval;
  logic                      cost_first;
  logic                      cost_last;
  logic [1:0]                cost_gbits;

  spe_cost_tree #(
    .LANE_BITS  (LANE_BITS),
    .ENTRY_BITS (ENTRY_BITS),
    .COST_BITS  (COST_BITS)
  ) u_tree (
    .clk            (clk),
    .rst            (rst),
    .lane_value     (lane_value),
    .twin_value     (twin_value),
    .lane_eval      (lane_eval),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_gbits     (lane_gbits),
    .cost_pair      (cost_pair),
    .cost_pair_twin (cost_pair_twin),
    .cost_eval      (cost_eval),
    .cost_first     (cost_first),
    .cost_last      (cost_last),
    .cost_gbits     (cost_gbits)
  );

  spe_run_min #(
    .COST_BITS (COST_BITS)
  ) u_min (
    .clk             (clk),
    .rst             (rst),
    .cost_pair       (cost_pair),
    .cost_pair_twin  (cost_pair_twin),
    .cost_eval       (cost_eval),
    .cost_first      (cost_first),
    .cost_last       (cost_last),
    .cost_gbits      (cost_gbits),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_tag       (alloc_tag),
    .alloc_mask      (alloc_mask),
    .alloc_count     (alloc_count),
    .alloc_walk_bits (alloc_walk_bits),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_word        (res_word)
  );

endmodule
