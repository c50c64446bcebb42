module spe_reg_ring (
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_clk,
  input  logic       ring_rst,

  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic       ring_in_first,
  input  logic [7:0] ring_in_data,

  output logic       ring_out_valid,
  input  logic       ring_out_ready,
  output logic       ring_out_first,
  output logic [7:0] ring_out_data,

  output logic [9:0] admit_limit,
  input  logic       evt_block,
  input  logic       evt_drop,
  input  logic [3:0] evt_error
);

  logic        access_req;
  logic [3:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_stale;
  logic [1:0]  access_resp;
  logic [31:0] access_rdata;

  spe_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .core_rst       (rst),
    .access_req     (access_req),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_stale   (access_stale),
    .access_resp    (access_resp),
    .access_rdata   (access_rdata)
  );

  spe_reg_file u_regs (
    .clk          (clk),
    .rst          (rst),
    .ring_rst     (ring_rst),
    .access_req   (access_req),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_stale (access_stale),
    .access_resp  (access_resp),
    .access_rdata (access_rdata),
    .admit_limit  (admit_limit),
    .evt_block    (evt_block),
    .evt_drop     (evt_drop),
    .evt_error    (evt_error)
  );

endmodule
