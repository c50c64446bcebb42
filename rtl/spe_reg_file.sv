module spe_reg_file (
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_rst,
  input  logic        access_req,
  input  logic [3:0]  access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_stale,
  output logic [1:0]  access_resp,
  output logic [31:0] access_rdata,

  output logic [9:0]  admit_limit,
  input  logic        evt_block,
  input  logic        evt_drop,
  input  logic [3:0]  evt_error
);

  typedef enum logic [1:0] {
    AFTER_RESET,
    IDLE,
    ANSWERED,
    WAIT_LOW
  } state_t;

  localparam logic [31:0] ENGINE_ID         = 32'h5350_4531;
  localparam logic [7:0]  RELEASE           = 8'h12;
  localparam logic [9:0]  ADMIT_LIMIT_RESET = 10'd40;
  localparam logic [1:0]  RESP_DONE         = 2'd1;
  localparam logic [1:0]  RESP_BAD          = 2'd3;

  // the request synchronizer is never reset, because after a core reset it must still show a request
  // that was raised before
  logic request_seen;
  logic ring_in_reset;

  spe_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (access_req),
    .q   (request_seen)
  );

  spe_sync u_ring_rst_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_rst),
    .q   (ring_in_reset)
  );

  // handshake
  state_t state;
  logic   access_go;

  assign access_go = (state == IDLE) && request_seen && !ring_in_reset;

  // a request seen in reset is answered stale at once, because a request that the ring withdrew could
  // still reach a core that has just left a short reset and be carried out
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= AFTER_RESET;
      access_done  <= 1'b0;
      access_stale <= request_seen;
    end else if (ring_in_reset) begin
      state        <= WAIT_LOW;
      access_done  <= 1'b0;
      access_stale <= 1'b0;
    end else begin
      case (state)
        AFTER_RESET: begin
          access_stale <= request_seen;
          if (request_seen) begin
            state <= ANSWERED;
          end else begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            access_done <= 1'b1;
            state       <= ANSWERED;
          end
        end
        ANSWERED: begin
          if (!request_seen) begin
            access_done  <= 1'b0;
            access_stale <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // registers
  logic [31:0] block_count;
  logic [31:0] drop_count;
  logic [31:0] error_count;
  logic [31:0] scratch;
  logic [2:0]  error_add;
  logic        block_step;
  logic        drop_step;
  logic [2:0]  error_step;
  logic        write_limit;
  logic        write_scratch;

  // the events are counted a cycle late, and the carry out of the low bits
  // selects a precomputed upper half, to keep the event sources off the
  // 32-bit carry chains
  function automatic logic [31:0] count_up(input logic [31:0] count, input logic [2:0] step);
    logic [2:0] low;
    low = {1'b0, count[1:0]} + step;
    return {low[2] ? count[31:2] + 30'd1 : count[31:2], low[1:0]};
  endfunction

  assign error_add     = 3'(evt_error[1:0]) + 3'(evt_error[2]) + 3'(evt_error[3]);
  assign write_limit   = access_go && access_write && (access_addr == 4'd1);
  assign write_scratch = access_go && access_write && (access_addr == 4'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_limit <= ADMIT_LIMIT_RESET;
      scratch     <= 32'd0;
      block_count <= 32'd0;
      drop_count  <= 32'd0;
      error_count <= 32'd0;
      block_step  <= 1'b0;
      drop_step   <= 1'b0;
      error_step  <= 3'd0;
    end else begin
      if (write_limit) begin
        admit_limit <= access_wdata[9:0];
      end
      if (write_scratch) begin
        scratch <= access_wdata;
      end
      block_step  <= evt_block;
      drop_step   <= evt_drop;
      error_step  <= error_add;
      block_count <= count_up(block_count, {2'b0, block_step});
      drop_count  <= count_up(drop_count, {2'b0, drop_step});
      error_count <= count_up(error_count, error_step);
    end
  end

  // metal revision
  logic [7:0] metal_revision;

  spe_metal_revision u_revision (
    .revision (metal_revision)
  );

  // answer, held while the acknowledge is high
  logic [31:0] read_value;
  logic        bad_access;

  always_comb begin
    case (access_addr)
      4'd0:    read_value = ENGINE_ID;
      4'd1:    read_value = {22'd0, admit_limit};
      4'd2:    read_value = block_count;
      4'd3:    read_value = drop_count;
      4'd4:    read_value = error_count;
      4'd5:    read_value = scratch;
      4'd6:    read_value = {16'd0, RELEASE, metal_revision};
      default: read_value = 32'd0;
    endcase
  end

  assign bad_access = (access_addr > 4'd6) || (access_write && (access_addr != 4'd1) && (access_addr != 4'd5));

  // the answer has no reset, because the ring may still be sampling it when a core reset acts
  // both codes have the low bit set, so only the error bit is stored
  logic access_bad;

  always_ff @(posedge clk) begin
    if (access_go) begin
      access_bad   <= bad_access;
      access_rdata <= read_value;
    end
  end

  assign access_resp = access_bad ? RESP_BAD : RESP_DONE;

endmodule
