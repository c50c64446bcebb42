module spe_walk_ctrl
  import spe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        mac_out_valid,
  output logic        mac_out_ready,
  input  blk_t        mac_out_blk,
  input  cand_t       mac_out_cand,
  input  logic        bnd_valid,
  output logic        bnd_ready,
  input  logic [3:0]  bnd_tag,

  input  logic        tmpl_done,
  input  logic        tw_valid,
  output logic        read_done,
  output logic        read_done_half,
  output logic        walk_start,
  output logic [7:0]  reads_left,
  output logic        tr_en,
  output logic [5:0]  tr_addr,

  output logic        alloc_valid,
  input  logic        alloc_ready,
  output logic [3:0]  alloc_tag,
  output logic [15:0] alloc_mask,
  output logic [3:0]  alloc_count,
  output logic [2:0]  alloc_walk_bits,

  output logic [1:0]  blk_gbits,
  output logic        mask_load,

  output logic        op_valid,
  output logic        op_twin,
  output logic        op_group,
  output logic [1:0]  op_lane_bit,
  output logic        op_sub,

  output logic        lane_eval,
  output logic        lane_first,
  output logic        lane_last,
  output logic [1:0]  lane_gbits
);

  // block shape at the channel head
  logic [3:0] head_count;
  logic [6:0] head_positions;
  logic [1:0] head_gbits_shape;
  logic [1:0] head_gbits_count;
  logic [1:0] head_gbits;
  logic [2:0] head_walk_bits;

  assign head_count     = mac_out_cand.count;
  assign head_positions = (7'd4 << mac_out_blk.lw) + (7'd4 << mac_out_blk.lh);

  always_comb begin
    if (head_positions <= 7'd8) begin
      head_gbits_shape = 2'd3;
    end else if (head_positions <= 7'd16) begin
      head_gbits_shape = 2'd2;
    end else if (head_positions <= 7'd32) begin
      head_gbits_shape = 2'd1;
    end else begin
      head_gbits_shape = 2'd0;
    end

    if (head_count >= 4'd4) begin
      head_gbits_count = 2'd3;
    end else if (head_count == 4'd3) begin
      head_gbits_count = 2'd2;
    end else if (head_count == 4'd2) begin
      head_gbits_count = 2'd1;
    end else begin
      head_gbits_count = 2'd0;
    end

    head_gbits = (head_gbits_shape < head_gbits_count) ? head_gbits_shape : head_gbits_count;

    if (head_count == 4'd0) begin
      head_walk_bits = 3'd0;
    end else begin
      head_walk_bits = 3'(head_count - 4'd1 - 4'(head_gbits));
    end
  end

  // start conditions
  logic       active;
  logic       hold_first;
  logic       hold_second;
  logic [2:0] tmpl_pending;
  logic       tmpl_ready;
  logic       start;

  // A block never starts in a write cycle, because its first read must reach
  // the lanes together with the channel payload two cycles later.
  assign tmpl_ready = (tmpl_pending != 3'd0) || tmpl_done;
  assign start      = !active && !hold_first && !hold_second && !tw_valid
                      && mac_out_valid && bnd_valid && tmpl_ready && alloc_ready;

  // the channel entries stay at the head until the lane load two cycles after
  // the start, which reads d and r straight from the payload
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_first  <= 1'b0;
      hold_second <= 1'b0;
    end else begin
      hold_first  <= start;
      hold_second <= hold_first;
    end
  end

  assign mac_out_ready = hold_second;
  assign bnd_ready     = hold_second;
  assign mask_load     = hold_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_pending <= 3'd0;
    end else begin
      tmpl_pending <= tmpl_pending + 3'(tmpl_done) - 3'(start);
    end
  end

  // block registers
  logic [2:0] blk_walk_bits;
  logic       blk_half;

  always_ff @(posedge clk) begin
    if (start) begin
      blk_gbits     <= head_gbits;
      blk_walk_bits <= head_walk_bits;
      blk_half      <= mac_out_blk.half;
    end
  end

  assign alloc_valid     = start;
  assign alloc_tag       = mac_out_blk.tag;
  assign alloc_mask      = mac_out_cand.mask;
  assign alloc_count     = head_count;
  assign alloc_walk_bits = head_walk_bits;

  // operation issued this cycle
  logic       cur_group;
  logic [1:0] cur_lane_bit;
  logic       cur_sub;
  logic       cur_eval;
  logic       cur_first;
  logic       cur_last;
  logic [5:0] cur_addr;
  logic [1:0] group_index;
  logic [6:0] step;

  logic       issue;
  logic       issue_read;
  logic       issue_twin;
  logic       issue_group;
  logic [1:0] issue_lane_bit;
  logic       issue_sub;
  logic       issue_eval;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_gbits;
  logic [2:0] issue_walk_bits;
  logic       issue_half;

  // a template write takes the store, so the walk holds its read for that cycle
  assign issue = start || (active && !tw_valid);

  always_comb begin
    if (start) begin
      issue_read      = head_count != 4'd0;
      issue_twin      = 1'b1;
      issue_group     = 1'b0;
      issue_lane_bit  = 2'd0;
      issue_sub       = 1'b0;
      issue_eval      = (head_count != 4'd0) && (head_gbits == 2'd0);
      issue_first     = issue_eval;
      issue_last      = head_count <= 4'd1;
      issue_gbits     = head_gbits;
      issue_walk_bits = head_walk_bits;
      issue_half      = mac_out_blk.half;
    end else begin
      issue_read      = issue;
      issue_twin      = 1'b0;
      issue_group     = cur_group;
      issue_lane_bit  = cur_lane_bit;
      issue_sub       = cur_sub;
      issue_eval      = cur_eval;
      issue_first     = cur_first;
      issue_last      = cur_last;
      issue_gbits     = blk_gbits;
      issue_walk_bits = blk_walk_bits;
      issue_half      = blk_half;
    end
  end

  assign tr_en   = issue_read;
  assign tr_addr = active ? cur_addr : {start && mac_out_blk.half, 5'd0};

  // next operation
  logic       next_is_group;
  logic [1:0] next_group_index;
  logic [7:0] next_step;
  logic [2:0] next_flip;
  logic [3:0] next_cand;
  logic       next_group;
  logic [1:0] next_lane_bit;
  logic       next_sub;
  logic       next_eval;
  logic       next_first;
  logic       next_last;
  logic [7:0] last_step;

  always_comb begin
    if (start) begin
      next_is_group    = head_gbits != 2'd0;
      next_group_index = 2'd0;
      next_step        = 8'd1;
    end else if (cur_group) begin
      next_is_group    = 3'(group_index) + 3'd1 < 3'(blk_gbits);
      next_group_index = group_index + 2'd1;
      next_step        = 8'd1;
    end else begin
      next_is_group    = 1'b0;
      next_group_index = group_index;
      next_step        = 8'(step) + 8'd1;
    end

    next_flip = 3'd0;
    for (int b = 6; b >= 0; b--) begin
      if (next_step[b]) begin
        next_flip = 3'(b);
      end
    end

    last_step = (8'd1 << issue_walk_bits) - 8'd1;

    // The group templates go from the top group bit down, each copied from the
    // lanes 32, 16 or 8 below, so that the lane load fills only the first slot.
    if (next_is_group) begin
      next_cand     = 4'(issue_walk_bits) + 4'(issue_gbits) - 4'(next_group_index);
      next_group    = 1'b1;
      next_lane_bit = 2'd2 - next_group_index;
      next_sub      = 1'b0;
      next_eval     = next_group_index == issue_gbits - 2'd1;
      next_first    = next_eval;
      next_last     = next_eval && (issue_walk_bits == 3'd0);
    end else begin
      next_cand     = 4'd1 + 4'(next_flip);
      next_group    = 1'b0;
      next_lane_bit = 2'd0;
      next_sub      = next_step[next_flip + 3'd1];
      next_eval     = 1'b1;
      next_first    = 1'b0;
      next_last     = next_step == last_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (issue) begin
      active <= !issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_addr <= 6'd0;
    end else if (issue) begin
      cur_addr <= {issue_half, 1'b0, next_cand};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cur_group    <= next_group;
      cur_lane_bit <= next_lane_bit;
      cur_sub      <= next_sub;
      cur_eval     <= next_eval;
      cur_first    <= next_first;
      cur_last     <= next_last;
      group_index  <= next_group_index;
      step         <= next_step[6:0];
    end
  end

  // reads still to issue, for admission
  assign walk_start = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_left <= 8'd0;
    end else if (start) begin
      reads_left <= (head_count == 4'd0) ? 8'd0 : 8'(head_gbits) + (8'd1 << head_walk_bits) - 8'd1;
    end else if (issue) begin
      reads_left <= reads_left - 8'd1;
    end
  end

  // read done, the cycle after the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= issue_read && issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read && issue_last) begin
      read_done_half <= issue_half;
    end
  end

  // operation to the lanes, aligned with tr_data
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    op_twin     <= issue_twin;
    op_group    <= issue_group;
    op_lane_bit <= issue_lane_bit;
    op_sub      <= issue_sub;
  end

  // evaluation flags, aligned with the lane registers
  logic [2:0]      eval_pipe;
  logic [2:0]      first_pipe;
  logic [2:0]      last_pipe;
  logic [2:0][1:0] gbits_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      eval_pipe <= '0;
      last_pipe <= '0;
    end else begin
      eval_pipe <= {eval_pipe[1:0], issue && issue_eval};
      last_pipe <= {last_pipe[1:0], issue && issue_last};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[1:0], issue_first};
    gbits_pipe <= {gbits_pipe[1:0], issue_gbits};
  end

  assign lane_eval  = eval_pipe[2];
  assign lane_first = first_pipe[2];
  assign lane_last  = last_pipe[2];
  assign lane_gbits = gbits_pipe[2];

  // checks
  logic [7:0] eval_count;

  // The checks wait for the first reset, because a random start can show any
  // state before it. Only the assertions read this flag, so synthesis drops it.
  logic       checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      eval_count <= (start ? 8'd0 : eval_count) + 8'(issue_eval);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      if (start) begin
        assert (bnd_tag == mac_out_blk.tag);
      end
      assert (!(tmpl_done && !start && tmpl_pending == 3'd7));
      assert (!(tr_en && tw_valid));
      if (issue && !start && cur_last) begin
        assert (eval_count + 8'(cur_eval) == 8'd1 << blk_walk_bits);
      end
    end
  end

endmodule
