module majorca_spe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // west: coefficients
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [31:0]  coef_hdr,
  input  logic [255:0] coef_data,

  // west: prediction boundary
  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic         pred_first,
  input  logic [3:0]   pred_tag,
  input  logic [159:0] pred_data,

  // north: neighbor writes
  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [159:0] nbr_data,

  // east: predicted signs
  output logic         sign_valid,
  input  logic         sign_ready,
  output logic [31:0]  sign_data,

  // south: register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data,

  // south: scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import spe_pkg::*;

  localparam int MAC_LANES = 16;

  // resets
  logic rst;
  logic ring_rst;

  spe_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  spe_reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  // port handshakes
  // each ready and valid register clears one edge after the synchronized reset rises, so the
  // reset masks it for that cycle, in which the logic behind the port is already in reset
  logic coef_ready_q;
  logic pred_ready_q;
  logic nbr_ready_q;
  logic sign_valid_q;
  logic ring_in_ready_q;
  logic ring_out_valid_q;

  assign coef_ready     = coef_ready_q && !rst;
  assign pred_ready     = pred_ready_q && !rst;
  assign nbr_ready      = nbr_ready_q && !rst;
  assign sign_valid     = sign_valid_q && !rst;
  assign ring_in_ready  = ring_in_ready_q && !ring_rst;
  assign ring_out_valid = ring_out_valid_q && !ring_rst;

  // the chains are stitched after placement
  assign scan_out = '0;

  // intake and fetch handshake
  logic       pred_head_valid;
  logic [3:0] pred_head_tag;
  logic       pred_drop;
  logic       fetch_push;
  blk_t       fetch_blk;
  logic       fetch_ready;

  // coefficient banks
  logic         bank_we;
  logic         bank_wsel;
  logic [5:0]   bank_waddr;
  logic [255:0] bank_wdata;
  logic         bank_re;
  logic         bank_rsel;
  logic [5:0]   bank_raddr;
  logic [255:0] bank_rdata;
  logic         bank_release;
  logic         bank_release_sel;

  // blocks to the MAC array and the template generator
  logic  mac_in_valid;
  logic  mac_in_ready;
  blk_t  mac_in_blk;
  cand_t mac_in_cand;
  logic  tg_in_valid;
  logic  tg_in_ready;
  blk_t  tg_in_blk;
  cand_t tg_in_cand;

  // residuals and boundary differences to the walk
  logic                                mac_out_valid;
  logic                                mac_out_ready;
  blk_t                                mac_out_blk;
  cand_t                               mac_out_cand;
  logic signed [LANES-1:0][RES_W-1:0]  mac_out_r;
  logic                                bnd_valid;
  logic                                bnd_ready;
  logic [3:0]                          bnd_tag;
  logic signed [LANES-1:0][DIFF_W-1:0] bnd_d;
  logic [LANES-1:0]                    bnd_avail;

  // template store
  logic                 tmpl_done;
  logic                 tmpl_begin;
  logic                 read_done;
  logic                 read_done_half;
  logic                 tw_valid;
  logic                 tw_ready;
  logic [5:0]           tw_addr;
  logic [TMPL_WORD-1:0] tw_data;
  logic                 tr_en;
  logic [5:0]           tr_addr;
  logic [TMPL_WORD-1:0] tr_data;

  // pipeline state for admission
  logic       walk_start;
  logic [7:0] reads_left;
  logic       mac_hold;

  // results and registers
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_word;
  logic        evt_block;
  logic        evt_drop;
  logic [3:0]  evt_error;
  logic [9:0]  admit_limit;

  spe_coef_intake #(
    .MAC_LANES (MAC_LANES)
  ) u_intake (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready_q),
    .coef_hdr         (coef_hdr),
    .coef_data        (coef_data),
    .pred_head_valid  (pred_head_valid),
    .pred_head_tag    (pred_head_tag),
    .pred_drop        (pred_drop),
    .fetch_push       (fetch_push),
    .fetch_blk        (fetch_blk),
    .fetch_ready      (fetch_ready),
    .bank_we          (bank_we),
    .bank_wsel        (bank_wsel),
    .bank_waddr       (bank_waddr),
    .bank_wdata       (bank_wdata),
    .bank_release     (bank_release),
    .bank_release_sel (bank_release_sel),
    .mac_in_valid     (mac_in_valid),
    .mac_in_ready     (mac_in_ready),
    .mac_in_blk       (mac_in_blk),
    .mac_in_cand      (mac_in_cand),
    .tg_in_valid      (tg_in_valid),
    .tg_in_ready      (tg_in_ready),
    .tg_in_blk        (tg_in_blk),
    .tg_in_cand       (tg_in_cand),
    .walk_start       (walk_start),
    .reads_left       (reads_left),
    .mac_hold         (mac_hold),
    .tmpl_begin       (tmpl_begin),
    .admit_limit      (admit_limit),
    .evt_drop         (evt_drop),
    .evt_error        (evt_error[1:0])
  );

  spe_coef_bank u_coef_bank (
    .clk        (clk),
    .rst        (rst),
    .bank_we    (bank_we),
    .bank_wsel  (bank_wsel),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata),
    .bank_re    (bank_re),
    .bank_rsel  (bank_rsel),
    .bank_raddr (bank_raddr),
    .bank_rdata (bank_rdata)
  );

  spe_mac_array #(
    .MAC_LANES (MAC_LANES)
  ) u_mac (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (mac_in_valid),
    .in_ready         (mac_in_ready),
    .in_blk           (mac_in_blk),
    .in_cand          (mac_in_cand),
    .bank_re          (bank_re),
    .bank_rsel        (bank_rsel),
    .bank_raddr       (bank_raddr),
    .bank_rdata       (bank_rdata),
    .bank_release     (bank_release),
    .bank_release_sel (bank_release_sel),
    .out_hold         (mac_hold),
    .out_valid        (mac_out_valid),
    .out_ready        (mac_out_ready),
    .out_blk          (mac_out_blk),
    .out_cand         (mac_out_cand),
    .out_r            (mac_out_r)
  );

  spe_template_gen u_tmpl_gen (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (tg_in_valid),
    .in_ready       (tg_in_ready),
    .in_blk         (tg_in_blk),
    .in_cand        (tg_in_cand),
    .read_done      (read_done),
    .read_done_half (read_done_half),
    .tw_valid       (tw_valid),
    .tw_ready       (tw_ready),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tmpl_done      (tmpl_done),
    .tmpl_begin     (tmpl_begin)
  );

  spe_template_store u_tmpl_store (
    .clk      (clk),
    .rst      (rst),
    .tw_valid (tw_valid),
    .tw_ready (tw_ready),
    .tw_addr  (tw_addr),
    .tw_data  (tw_data),
    .tr_en    (tr_en),
    .tr_addr  (tr_addr),
    .tr_data  (tr_data)
  );

  spe_nbr_fetch u_fetch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .nbr_valid       (nbr_valid),
    .nbr_ready       (nbr_ready_q),
    .nbr_data        (nbr_data),
    .pred_valid      (pred_valid),
    .pred_ready      (pred_ready_q),
    .pred_first      (pred_first),
    .pred_tag        (pred_tag),
    .pred_data       (pred_data),
    .pred_head_valid (pred_head_valid),
    .pred_head_tag   (pred_head_tag),
    .pred_drop       (pred_drop),
    .fetch_push      (fetch_push),
    .fetch_blk       (fetch_blk),
    .fetch_ready     (fetch_ready),
    .bnd_valid       (bnd_valid),
    .bnd_ready       (bnd_ready),
    .bnd_tag         (bnd_tag),
    .bnd_d           (bnd_d),
    .bnd_avail       (bnd_avail),
    .evt_error_pred  (evt_error[2]),
    .evt_error_nbr   (evt_error[3])
  );

  spe_hyp_engine u_hyp (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mac_out_valid  (mac_out_valid),
    .mac_out_ready  (mac_out_ready),
    .mac_out_blk    (mac_out_blk),
    .mac_out_cand   (mac_out_cand),
    .mac_out_r      (mac_out_r),
    .bnd_valid      (bnd_valid),
    .bnd_ready      (bnd_ready),
    .bnd_tag        (bnd_tag),
    .bnd_d          (bnd_d),
    .bnd_avail      (bnd_avail),
    .tmpl_done      (tmpl_done),
    .read_done      (read_done),
    .read_done_half (read_done_half),
    .walk_start     (walk_start),
    .reads_left     (reads_left),
    .tw_valid       (tw_valid),
    .tr_en          (tr_en),
    .tr_addr        (tr_addr),
    .tr_data        (tr_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_word       (res_word)
  );

  spe_sign_out u_sign_out (
    .clk        (clk),
    .rst        (rst),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_word   (res_word),
    .sign_valid (sign_valid_q),
    .sign_ready (sign_ready),
    .sign_data  (sign_data),
    .evt_block  (evt_block)
  );

  spe_reg_ring u_ring (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready_q),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_q),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .admit_limit    (admit_limit),
    .evt_block      (evt_block),
    .evt_drop       (evt_drop),
    .evt_error      (evt_error)
  );

endmodule
