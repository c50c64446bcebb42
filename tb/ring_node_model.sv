module ring_node_model (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       stall,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic       in_first,
  input  logic [7:0] in_data,
  output logic       out_valid,
  input  logic       out_ready,
  output logic       out_first,
  output logic [7:0] out_data
);

  localparam logic [31:0] ID_VALUE       = 32'h5350_4531;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_1200;

  logic [47:0] frame;
  logic [2:0]  count;
  logic        open;
  logic [47:0] outgoing;
  logic [2:0]  sent;
  logic        sending;
  logic [9:0]  admit_limit;
  logic [31:0] scratch;

  assign in_ready  = ring_rst_n && !sending && !stall;
  assign out_valid = sending;
  assign out_first = sending && sent == 3'd0;
  assign out_data  = outgoing[8*sent +: 8];

  function automatic logic [47:0] answer(input logic [47:0] request);
    logic [7:0]  hop;
    logic [7:0]  cmd;
    logic [31:0] data;
    logic [1:0]  response;

    hop  = request[7:0];
    cmd  = request[15:8];
    data = request[47:16];
    if (hop == 8'hff)
      return request;
    if (hop != 8'd0)
      return {data, cmd, hop - 8'd1};

    response = 2'd1;
    case (cmd[3:0])
      4'd0, 4'd2, 4'd3, 4'd4: begin
        if (cmd[4])
          response = 2'd3;
        else if (cmd[3:0] == 4'd0)
          data = ID_VALUE;
        else
          data = 32'd0;
      end
      4'd1: begin
        if (!cmd[4])
          data = {22'd0, admit_limit};
      end
      4'd5: begin
        if (!cmd[4])
          data = scratch;
      end
      4'd6: begin
        if (cmd[4])
          response = 2'd3;
        else
          data = REVISION_VALUE;
      end
      default: response = 2'd3;
    endcase
    return {data, 1'b0, response, cmd[4:0], 8'hff};
  endfunction

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame       <= '0;
      count       <= '0;
      open        <= 1'b0;
      outgoing    <= '0;
      sent        <= '0;
      sending     <= 1'b0;
      admit_limit <= 10'd40;
      scratch     <= '0;
    end else begin
      if (in_valid && in_ready) begin
        if (in_first) begin
          frame[7:0] <= in_data;
          count      <= 3'd1;
          open       <= 1'b1;
        end else if (open) begin
          frame[8*count +: 8] <= in_data;
          count <= count + 3'd1;
          if (count == 3'd5) begin
            open     <= 1'b0;
            sending  <= 1'b1;
            sent     <= '0;
            outgoing <= answer({in_data, frame[39:0]});
            if (frame[7:0] == 8'd0 && frame[12] && frame[11:8] == 4'd1)
              admit_limit <= frame[25:16];
            if (frame[7:0] == 8'd0 && frame[12] && frame[11:8] == 4'd5)
              scratch <= {in_data, frame[39:16]};
          end
        end
      end

      if (out_valid && out_ready) begin
        sent <= sent + 3'd1;
        if (sent == 3'd5)
          sending <= 1'b0;
      end
    end
  end

endmodule
