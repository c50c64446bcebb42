module spe_nbr_fetch (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               nbr_valid,
  output logic                               nbr_ready,
  input  logic [159:0]                       nbr_data,

  input  logic                               pred_valid,
  output logic                               pred_ready,
  input  logic                               pred_first,
  input  logic [3:0]                         pred_tag,
  input  logic [159:0]                       pred_data,

  output logic                               pred_head_valid,
  output logic [3:0]                         pred_head_tag,
  input  logic                               pred_drop,
  input  logic                               fetch_push,
  input  spe_pkg::blk_t                      fetch_blk,
  output logic                               fetch_ready,

  output logic                               bnd_valid,
  input  logic                               bnd_ready,
  output logic [3:0]                         bnd_tag,
  output logic [63:0][spe_pkg::DIFF_W-1:0]   bnd_d,
  output logic [63:0]                        bnd_avail,

  output logic                               evt_error_pred,
  output logic                               evt_error_nbr
);

  localparam int DIFF_W = spe_pkg::DIFF_W;
  localparam int WORDS  = 8;

  // buffer address mapping
  function automatic logic [2:0] line_macro(input logic [1:0] comp, input logic [9:0] group);
    if (comp == 2'd0) begin
      line_macro = {1'b0, group[1:0]};
    end else begin
      line_macro = {1'b1, comp[1], group[0]};
    end
  endfunction

  function automatic logic [7:0] line_word(input logic [1:0] comp, input logic [9:0] group);
    if (comp == 2'd0) begin
      line_word = group[9:2];
    end else begin
      line_word = group[8:1];
    end
  endfunction

  function automatic logic [5:0] left_word(input logic [1:0] comp, input logic [4:0] group);
    if (comp == 2'd0) begin
      left_word = {1'b0, group};
    end else begin
      left_word = {1'b1, comp[1], group[3:0]};
    end
  endfunction

  function automatic logic [2:0] span_last(input logic [1:0] log_span);
    span_last = 3'((4'd1 << log_span) - 4'd1);
  endfunction

  // north port
  logic         write_valid;
  logic [159:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= nbr_valid && nbr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (nbr_ready) begin
      write_data <= nbr_data;
    end
  end

  logic [1:0]      write_comp;
  logic            write_left;
  logic [9:0]      write_index;
  logic [3:0][15:0] write_value;

  assign write_comp  = write_data[1:0];
  assign write_left  = write_data[2];
  assign write_index = write_data[12:3];

  for (genvar i = 0; i < 4; i++) begin : g_extrapolate
    logic [9:0] s1;
    logic [9:0] s2;
    assign s1 = write_data[32 + 32*i +: 10];
    assign s2 = write_data[48 + 32*i +: 10];
    assign write_value[i] = {5'd0, s1, 1'b0} - {6'd0, s2};
  end

  logic write_legal;

  assign write_legal = write_valid && (write_comp != 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_error_nbr <= 1'b0;
    end else begin
      evt_error_nbr <= write_valid && (write_comp == 2'd3);
    end
  end

  // prediction skid, four entries so that a whole block can wait for its
  // coefficients
  logic [2:0]        skid_count;
  logic [1:0]        skid_write_ptr;
  logic [1:0]        skid_read_ptr;
  logic [3:0]        skid_first;
  logic [3:0][3:0]   skid_tag;
  logic [3:0][159:0] skid_data;
  logic              pred_accept;
  logic              skid_pop;

  assign pred_accept = pred_valid && pred_ready;

  // the entry at the write pointer is free whenever pred_ready is high, so it loads without
  // waiting for pred_valid and the late input stays off the enable of 165 flops
  always_ff @(posedge clk) begin
    if (pred_ready) begin
      skid_first[skid_write_ptr] <= pred_first;
      skid_tag[skid_write_ptr]   <= pred_tag;
      skid_data[skid_write_ptr]  <= pred_data;
    end
  end

  logic [2:0] skid_count_next;

  assign skid_count_next = skid_count + 3'(pred_accept) - 3'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count     <= 3'd0;
      skid_write_ptr <= 2'd0;
      skid_read_ptr  <= 2'd0;
      pred_ready     <= 1'b0;
    end else begin
      skid_count     <= skid_count_next;
      skid_write_ptr <= skid_write_ptr + 2'(pred_accept);
      skid_read_ptr  <= skid_read_ptr + 2'(skid_pop);
      pred_ready     <= skid_count_next != 3'd4;
    end
  end

  logic         head_valid;
  logic         head_first;
  logic [159:0] head_data;

  assign head_valid    = skid_count != 3'd0;
  assign head_first    = skid_first[skid_read_ptr];
  assign head_data     = skid_data[skid_read_ptr];
  assign pred_head_tag = skid_tag[skid_read_ptr];

  // block being fetched
  logic          block_open;
  spe_pkg::blk_t block;
  logic [3:0]    slot;
  logic [2:0]    step;
  logic          side_left;
  logic          early_end;

  assign fetch_ready     = !block_open;
  assign pred_head_valid = head_valid && head_first && !block_open;

  logic         inflight_full;
  logic         issue;
  logic         new_beat;
  logic         cut_here;
  logic         zero_samples;
  logic         last_slot;
  logic         beat_last;
  logic         head_discard;
  logic         head_consume;

  assign new_beat     = (slot[1:0] == 2'd0) && (slot != 4'd0);
  assign cut_here     = new_beat && head_valid && head_first && !early_end;
  assign zero_samples = early_end || cut_here;
  assign last_slot    = side_left && (step == span_last(block.lh));
  assign beat_last    = (slot[1:0] == 2'd3) || last_slot;

  // reads need no interlock with writes, because a write in the port register was accepted no later
  // than the first beat of any open block and takes the buffer ports a cycle before that block can read
  assign issue        = block_open && !inflight_full && (early_end || head_valid);

  assign head_discard = head_valid && !head_first && !block_open;
  assign head_consume = issue && !zero_samples && beat_last;
  assign skid_pop     = head_discard || pred_drop || head_consume;

  always_ff @(posedge clk) begin
    if (fetch_push) begin
      block <= fetch_blk;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
    end else if (fetch_push) begin
      block_open <= 1'b1;
    end else if (issue && last_slot) begin
      block_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_push) begin
      slot      <= 4'd0;
      step      <= 3'd0;
      side_left <= 1'b0;
      early_end <= 1'b0;
    end else if (issue) begin
      slot <= slot + 4'd1;
      if (!side_left && (step == span_last(block.lw))) begin
        side_left <= 1'b1;
        step      <= 3'd0;
      end else begin
        step <= step + 3'd1;
      end
      if (cut_here) begin
        early_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_error_pred <= 1'b0;
    end else begin
      evt_error_pred <= issue && cut_here;
    end
  end

  // neighbor write hold
  logic [2:0] first_count;
  logic [2:0] first_count_next;
  logic       block_open_next;

  assign first_count_next = first_count + 3'(pred_accept && pred_first) - 3'(skid_pop && head_first);
  assign block_open_next  = fetch_push || (block_open && !(issue && last_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      first_count <= 3'd0;
      nbr_ready   <= 1'b0;
    end else begin
      first_count <= first_count_next;
      nbr_ready   <= !block_open_next && (first_count_next == 3'd0);
    end
  end

  // buffer ports, driven from registers
  logic [7:0]  line_ce;
  logic        line_we;
  logic [7:0]  line_addr;
  logic        left_re;
  logic        left_we;
  logic [5:0]  left_addr;
  logic [63:0] buffer_wdata;

  logic [9:0]  top_group;
  logic [4:0]  left_group;
  logic [2:0]  read_macro;

  assign top_group  = block.col + 10'(step);
  assign left_group = block.row + 5'(step);
  assign read_macro = line_macro(block.comp, top_group);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_ce <= 8'd0;
      line_we <= 1'b0;
      left_re <= 1'b0;
      left_we <= 1'b0;
    end else if (write_valid) begin
      line_ce <= (write_legal && !write_left) ? 8'd1 << line_macro(write_comp, write_index) : 8'd0;
      line_we <= 1'b1;
      left_re <= 1'b0;
      left_we <= write_legal && write_left;
    end else begin
      line_ce <= (issue && !side_left) ? 8'd1 << read_macro : 8'd0;
      line_we <= 1'b0;
      left_re <= issue && side_left;
      left_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      line_addr    <= line_word(write_comp, write_index);
      left_addr    <= left_word(write_comp, write_index[4:0]);
      buffer_wdata <= write_value;
    end else if (issue) begin
      line_addr <= line_word(block.comp, top_group);
      left_addr <= left_word(block.comp, left_group);
    end
  end

  logic [7:0][63:0] line_rdata;
  logic [63:0]      left_rdata;

  for (genvar m = 0; m < 8; m++) begin : g_line
    spe_sram_256x64 u_line (
      .clk   (clk),
      .ce    (line_ce[m]),
      .we    (line_we),
      .addr  (line_addr),
      .wdata (buffer_wdata),
      .rdata (line_rdata[m])
    );
  end

  spe_rf_64x64 u_left (
    .clk   (clk),
    .re    (left_re),
    .raddr (left_addr),
    .rdata (left_rdata),
    .we    (left_we),
    .waddr (left_addr),
    .wdata (buffer_wdata)
  );

  // read pipeline
  logic        access_valid;
  logic        access_left;
  logic [2:0]  access_macro;
  logic [39:0] access_pred;
  logic [3:0]  access_slot;
  logic        access_last;
  logic        access_avail;
  logic [3:0]  access_tag;

  logic        return_valid;
  logic        return_left;
  logic [2:0]  return_macro;
  logic [39:0] return_pred;
  logic [3:0]  return_slot;
  logic        return_last;
  logic        return_avail;
  logic [3:0]  return_tag;

  logic                   ext_valid;
  logic [3:0][DIFF_W-1:0] ext_value;
  logic [39:0]            ext_pred;
  logic [3:0]             ext_slot;
  logic                   ext_last;
  logic                   ext_avail;
  logic [3:0]             ext_tag;

  logic [39:0] issue_pred;
  logic        issue_avail;

  assign issue_pred  = zero_samples ? 40'd0 : head_data[40*slot[1:0] +: 40];
  assign issue_avail = (block.comp != 2'd3) && (side_left ? block.left : block.above);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      return_valid <= 1'b0;
      ext_valid    <= 1'b0;
    end else begin
      access_valid <= issue;
      return_valid <= access_valid;
      ext_valid    <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_left  <= side_left;
      access_macro <= read_macro;
      access_pred  <= issue_pred;
      access_slot  <= slot;
      access_last  <= last_slot;
      access_avail <= issue_avail;
      access_tag   <= block.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      return_left  <= access_left;
      return_macro <= access_macro;
      return_pred  <= access_pred;
      return_slot  <= access_slot;
      return_last  <= access_last;
      return_avail <= access_avail;
      return_tag   <= access_tag;
    end
  end

  logic [63:0] return_word;

  assign return_word = return_left ? left_rdata : line_rdata[return_macro];

  always_ff @(posedge clk) begin
    if (return_valid) begin
      for (int i = 0; i < 4; i++) begin
        ext_value[i] <= return_word[16*i +: DIFF_W];
      end
      ext_pred  <= return_pred;
      ext_slot  <= return_slot;
      ext_last  <= return_last;
      ext_avail <= return_avail;
      ext_tag   <= return_tag;
    end
  end

  logic [3:0][DIFF_W-1:0] ext_diff;

  for (genvar i = 0; i < 4; i++) begin : g_diff
    assign ext_diff[i] = ext_value[i] - {3'd0, ext_pred[10*i +: 10]};
  end

  // difference words
  logic [2:0]                    word_write_ptr;
  logic [2:0]                    word_read_ptr;
  logic [3:0]                    word_count;
  logic [3:0]                    inflight_count;
  logic                          word_pop;
  logic [WORDS-1:0][3:0][DIFF_W-1:0] word_diff;
  logic [WORDS-1:0][3:0]         word_slot;
  logic [WORDS-1:0]              word_last;
  logic [WORDS-1:0]              word_avail;
  logic [WORDS-1:0][3:0]         word_tag;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic                   gated_clk;
    logic [3:0][DIFF_W-1:0] diff;
    logic [3:0]             slot_index;
    logic                   last;
    logic                   avail;
    logic [3:0]             tag;

    spe_clock_gate u_gate (
      .clk         (clk),
      .enable      (ext_valid && (word_write_ptr == 3'(w))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      diff       <= ext_diff;
      slot_index <= ext_slot;
      last       <= ext_last;
      avail      <= ext_avail;
      tag        <= ext_tag;
    end

    assign word_diff[w]  = diff;
    assign word_slot[w]  = slot_index;
    assign word_last[w]  = last;
    assign word_avail[w] = avail;
    assign word_tag[w]   = tag;
  end

  assign word_pop      = (word_count != 4'd0) && !bnd_valid;
  assign inflight_full = inflight_count == 4'(WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write_ptr <= 3'd0;
      word_read_ptr  <= 3'd0;
      word_count     <= 4'd0;
      inflight_count <= 4'd0;
    end else begin
      word_write_ptr <= word_write_ptr + 3'(ext_valid);
      word_read_ptr  <= word_read_ptr + 3'(word_pop);
      word_count     <= word_count + 4'(ext_valid) - 4'(word_pop);
      inflight_count <= inflight_count + 4'(issue) - 4'(word_pop);
    end
  end

  // boundary output, one clock gate per word slot
  logic [3:0] pop_slot;

  assign pop_slot = word_slot[word_read_ptr];

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic                   gated_clk;
    logic                   hit;
    logic [3:0][DIFF_W-1:0] diff;
    logic                   avail;

    assign hit = pop_slot == 4'(s);

    // the first word of a block also clears the slots that the block does not reach
    spe_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_pop && (hit || (pop_slot == 4'd0))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      diff  <= hit ? word_diff[word_read_ptr] : '0;
      avail <= hit && word_avail[word_read_ptr];
    end

    assign bnd_d[4*s +: 4]     = diff;
    assign bnd_avail[4*s +: 4] = {4{avail}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bnd_valid <= 1'b0;
    end else if (word_pop && word_last[word_read_ptr]) begin
      bnd_valid <= 1'b1;
    end else if (bnd_ready) begin
      bnd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop && word_last[word_read_ptr]) begin
      bnd_tag <= word_tag[word_read_ptr];
    end
  end

  // checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(issue && nbr_ready));
      assert (!(block_open && write_valid));
      assert (!pred_drop || pred_head_valid);
      assert (!fetch_push || (pred_head_valid && fetch_ready));
      assert (!(pred_drop && fetch_push));
    end
  end

endmodule
