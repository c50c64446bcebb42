module spe_coef_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         bank_we,
  input  logic         bank_wsel,
  input  logic [5:0]   bank_waddr,
  input  logic [255:0] bank_wdata,
  input  logic         bank_re,
  input  logic         bank_rsel,
  input  logic [5:0]   bank_raddr,
  output logic [255:0] bank_rdata
);

  logic [255:0] rdata [2];
  logic         rsel_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;
    logic read;

    assign write = bank_we && bank_wsel == 1'(b);
    assign read = bank_re && bank_rsel == 1'(b);

    // the address follows the read, because the write enable comes from the
    // admission decision late in the cycle and a bank never sees both
    spe_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (write || read),
      .we    (write),
      .addr  (read ? bank_raddr : bank_waddr),
      .wdata (bank_wdata),
      .rdata (rdata[b])
    );
  end

  // the check waits for the first reset, because gate-level runs start from
  // a random state. the flag has no other load and synthesis removes it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  for (genvar b = 0; b < 2; b++) begin : g_check
    always_ff @(posedge clk)
      if (checks_armed && !rst)
        assert (!(g_bank[b].write && g_bank[b].read)) else $error("coefficient bank %0d written and read in one cycle", b);
  end

  always_ff @(posedge clk)
    if (bank_re)
      rsel_q <= bank_rsel;

  assign bank_rdata = rdata[rsel_q];

endmodule
