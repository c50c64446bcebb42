module majorca_spe_tb;

  localparam int DEPTH    = 1 << 17;
  localparam int QUEUE    = 1 << 17;
  localparam int BLOCKS   = 1 << 15;
  localparam int BARRIERS = 1 << 12;
  localparam int SEGMENTS = 64;
  localparam int BYTES    = 1 << 14;
  localparam int FRAMES   = 1 << 12;

  localparam logic [31:0] ID_VALUE = 32'h5350_4531;

  localparam int REG_ID      = 0;
  localparam int REG_ADMIT   = 1;
  localparam logic [31:0] ADMIT_RESET = 32'd40;
  localparam int REG_BLOCKS  = 2;
  localparam int REG_DROPS   = 3;
  localparam int REG_ERRORS  = 4;
  localparam int REG_SCRATCH = 5;
  localparam int REG_REVISION = 6;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_1200;

  // clocks and resets
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic node_rst_n;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk is 5.0 ns with its edges placed off the clk grid, since the two are asynchronous
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // dut ports
  logic         coef_valid;
  logic         coef_ready;
  logic [31:0]  coef_hdr;
  logic [255:0] coef_data;
  logic         pred_valid;
  logic         pred_ready;
  logic         pred_first;
  logic [3:0]   pred_tag;
  logic [159:0] pred_data;
  logic         nbr_valid;
  logic         nbr_ready;
  logic [159:0] nbr_data;
  logic         sign_valid;
  logic         sign_ready;
  logic [31:0]  sign_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic         ring_in_first;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  majorca_spe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_hdr       (coef_hdr),
    .coef_data      (coef_data),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_first     (pred_first),
    .pred_tag       (pred_tag),
    .pred_data      (pred_data),
    .nbr_valid      (nbr_valid),
    .nbr_ready      (nbr_ready),
    .nbr_data       (nbr_data),
    .sign_valid     (sign_valid),
    .sign_ready     (sign_ready),
    .sign_data      (sign_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ring loop
  // ring_order 0: master -> dut -> node -> master
  // ring_order 1: master -> node -> dut -> master
  logic       ring_order;
  logic       tx_valid;
  logic       tx_ready;
  logic       tx_first;
  logic [7:0] tx_data;
  logic       rx_valid;
  logic       rx_ready;
  logic       rx_first;
  logic [7:0] rx_data;
  logic       node_stall;
  logic       node_in_valid;
  logic       node_in_ready;
  logic       node_in_first;
  logic [7:0] node_in_data;
  logic       node_out_valid;
  logic       node_out_ready;
  logic       node_out_first;
  logic [7:0] node_out_data;

  assign ring_in_valid  = ring_order ? node_out_valid : tx_valid;
  assign ring_in_first  = ring_order ? node_out_first : tx_first;
  assign ring_in_data   = ring_order ? node_out_data  : tx_data;
  assign node_in_valid  = ring_order ? tx_valid       : ring_out_valid;
  assign node_in_first  = ring_order ? tx_first       : ring_out_first;
  assign node_in_data   = ring_order ? tx_data        : ring_out_data;
  assign rx_valid       = ring_order ? ring_out_valid : node_out_valid;
  assign rx_first       = ring_order ? ring_out_first : node_out_first;
  assign rx_data        = ring_order ? ring_out_data  : node_out_data;
  assign tx_ready       = ring_order ? node_in_ready  : ring_in_ready;
  assign ring_out_ready = ring_order ? rx_ready       : node_in_ready;
  assign node_out_ready = ring_order ? ring_in_ready  : rx_ready;

  ring_node_model node (
    .ring_clk   (ring_clk),
    .ring_rst_n (node_rst_n),
    .stall      (node_stall),
    .in_valid   (node_in_valid),
    .in_ready   (node_in_ready),
    .in_first   (node_in_first),
    .in_data    (node_in_data),
    .out_valid  (node_out_valid),
    .out_ready  (node_out_ready),
    .out_first  (node_out_first),
    .out_data   (node_out_data)
  );

  // run state
  string  test;
  int     seed;
  longint cycle;
  longint watchdog;
  int     stall_pct;
  int     sign_stall_pct;
  int     ring_stall_pct;
  logic   core_on;
  logic   ring_on;

  logic failed;

  // $finish ends the run only after the current time step, so later failures of the same step stay quiet
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test, cycle);
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic chance(input int pct);
    return pct > 0 && ($urandom % 100) < pct;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog)
      fail("watchdog: the run did not finish in time");
  end

  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #1.0;
  endtask

  task automatic ring_ticks(input int count);
    repeat (count) ring_tick();
  endtask

  // case records
  logic [299:0] rec [DEPTH];

  // producer and checker queues
  int          coef_rec   [QUEUE];
  logic [31:0] coef_mod   [QUEUE];
  int          coef_epoch [QUEUE];
  int          coef_block [QUEUE];
  int          coef_head;
  int          coef_tail;
  int          pred_rec   [QUEUE];
  int          pred_epoch [QUEUE];
  logic        pred_pair  [QUEUE];
  int          pred_head;
  int          pred_tail;
  int          nbr_rec    [QUEUE];
  logic [31:0] nbr_mod    [QUEUE];
  int          nbr_epoch  [QUEUE];
  logic        nbr_pair   [QUEUE];
  int          nbr_head;
  int          nbr_tail;
  logic [31:0] exp_word   [QUEUE];
  logic        exp_need   [QUEUE];
  int          exp_block  [QUEUE];
  int          exp_head;
  int          exp_tail;
  int          words_seen;
  longint      last_word_cycle;
  longint      last_activity;

  logic core_flush;
  int   coef_flush_to;
  int   pred_flush_to;
  int   nbr_flush_to;
  int   exp_flush_to;

  // barriers and segments
  int bar_coef [BARRIERS];
  int bar_pred [BARRIERS];
  int bar_nbr  [BARRIERS];
  int bar_exp  [BARRIERS];
  int bar_count;
  int open_epoch;

  int seg_kind    [SEGMENTS];
  int seg_samples [SEGMENTS];
  int seg_blocks  [SEGMENTS];
  int seg_count;

  // blocks of the stream-mode cases, for the figures
  int     blk_tag       [BLOCKS];
  int     blk_lw        [BLOCKS];
  int     blk_lh        [BLOCKS];
  int     blk_segment   [BLOCKS];
  longint blk_last_coef [BLOCKS];
  longint blk_sign      [BLOCKS];
  int     block_count;

  // block table of one case, for directed traffic
  int          coef_list  [DEPTH];
  int          pred_list  [DEPTH];
  int          tab_coef   [BLOCKS];
  int          tab_beats  [BLOCKS];
  int          tab_pred   [BLOCKS];
  int          tab_pbeats [BLOCKS];
  logic [31:0] tab_hdr    [BLOCKS];
  logic [31:0] tab_word   [BLOCKS];
  int          tab_count;

  // illegal neighbor writes offered back to back, outside the queues
  logic   flood_on;
  logic   nbr_flood;
  longint flood_taken;

  // west and north producers
  always @(posedge clk) begin
    int          epoch;
    int          coef_at;
    int          pred_at;
    int          nbr_at;
    logic        coef_up;
    logic        pred_up;
    logic        nbr_up;
    logic        pred_free;
    logic        nbr_free;
    logic        pair_go;
    logic [299:0] record;

    epoch = open_epoch;
    while (epoch < bar_count && coef_head >= bar_coef[epoch] && pred_head >= bar_pred[epoch]
           && nbr_head >= bar_nbr[epoch] && exp_head >= bar_exp[epoch])
      epoch++;
    open_epoch <= epoch;

    coef_at = coef_head;
    pred_at = pred_head;
    nbr_at = nbr_head;
    coef_up = coef_valid;
    pred_up = pred_valid;
    nbr_up = nbr_valid;

    if (pred_valid && nbr_valid && pred_pair[pred_at] && nbr_pair[nbr_at] && pred_ready != nbr_ready)
      fail("pair record: the neighbor write and the first prediction beat were not accepted in one cycle");

    if (coef_valid && coef_ready) begin
      if (coef_block[coef_at] >= 0)
        blk_last_coef[coef_block[coef_at]] <= cycle;
      coef_at++;
      coef_up = 1'b0;
    end
    if (pred_valid && pred_ready) begin
      pred_at++;
      pred_up = 1'b0;
    end
    if (nbr_valid && nbr_ready) begin
      if (nbr_flood)
        flood_taken <= flood_taken + 1;
      else
        nbr_at++;
      nbr_up = 1'b0;
    end

    if ((coef_valid && coef_ready) || (pred_valid && pred_ready) || (nbr_valid && nbr_ready) || (sign_valid && sign_ready))
      last_activity <= cycle;

    if (core_flush) begin
      coef_at = coef_flush_to;
      pred_at = pred_flush_to;
      nbr_at = nbr_flush_to;
      coef_up = 1'b0;
      pred_up = 1'b0;
      nbr_up = 1'b0;
    end

    if (core_on && !coef_up && coef_at < coef_tail && coef_epoch[coef_at] <= epoch && !chance(stall_pct)) begin
      record = rec[coef_rec[coef_at]];
      coef_hdr  <= record[31:0] ^ coef_mod[coef_at];
      coef_data <= record[287:32];
      coef_up = 1'b1;
    end

    pred_free = core_on && !pred_up && pred_at < pred_tail && pred_epoch[pred_at] <= epoch;
    nbr_free  = core_on && !nbr_up && nbr_at < nbr_tail && nbr_epoch[nbr_at] <= epoch;
    pair_go   = pred_free && nbr_free && pred_pair[pred_at] && nbr_pair[nbr_at];

    if (pair_go || (pred_free && !pred_pair[pred_at] && !chance(stall_pct))) begin
      record = rec[pred_rec[pred_at]];
      pred_data  <= record[159:0];
      pred_tag   <= record[163:160];
      pred_first <= record[164];
      pred_up = 1'b1;
    end
    if (flood_on && core_on && !nbr_up) begin
      nbr_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom | 32'h0000_0003};
      nbr_flood <= 1'b1;
      nbr_up = 1'b1;
    end else if (pair_go || (nbr_free && !nbr_pair[nbr_at] && !chance(stall_pct))) begin
      record = nbr_rec[nbr_at] >= 0 ? rec[nbr_rec[nbr_at]] : '0;
      nbr_data  <= record[159:0] ^ {128'd0, nbr_mod[nbr_at]};
      nbr_flood <= 1'b0;
      nbr_up = 1'b1;
    end

    coef_head  <= coef_at;
    pred_head  <= pred_at;
    nbr_head   <= nbr_at;
    coef_valid <= coef_up;
    pred_valid <= pred_up;
    nbr_valid  <= nbr_up;
  end

  // sign word checker
  always @(posedge clk) begin
    int at;

    if (sign_valid && sign_ready) begin
      at = exp_head;
      while (at < exp_tail && exp_word[at] !== sign_data && !exp_need[at])
        at++;
      if (at >= exp_tail)
        fail($sformatf("unexpected sign word %08h", sign_data));
      else if (exp_word[at] !== sign_data)
        fail($sformatf("sign word %08h, expected %08h (tag %0d, word %0d)", sign_data, exp_word[at], exp_word[at][31:28], at));
      if (exp_block[at] >= 0)
        blk_sign[exp_block[at]] <= cycle;
      exp_head        <= at + 1;
      words_seen      <= words_seen + 1;
      last_word_cycle <= cycle;
    end
    if (core_flush)
      exp_head <= exp_flush_to;
    sign_ready <= core_on && !chance(sign_stall_pct);
  end

  // core outputs while rst_n acts
  int core_low_edges;
  int core_high_edges;

  always @(posedge clk) begin
    int lows;
    logic up;

    up = coef_ready || pred_ready || nbr_ready || sign_valid;
    if (!rst_n) begin
      lows = core_high_edges > 0 ? 0 : core_low_edges;
      if (lows >= 3 && up)
        fail("a ready or valid output of the core is high while rst_n is low");
      core_low_edges  <= lows + 1;
      core_high_edges <= 0;
    end else begin
      if (core_low_edges >= 3 && core_high_edges < 2 && up)
        fail("a ready or valid output of the core is high just after rst_n rises");
      core_high_edges <= core_high_edges + 1;
    end
  end

  // ring outputs while ring_rst_n acts
  int ring_low_edges;
  int ring_high_edges;

  always @(posedge ring_clk) begin
    int lows;
    logic up;

    up = ring_in_ready || ring_out_valid;
    if (!ring_rst_n) begin
      lows = ring_high_edges > 0 ? 0 : ring_low_edges;
      if (lows >= 3 && up)
        fail("ring_in_ready or ring_out_valid is high while ring_rst_n is low");
      ring_low_edges  <= lows + 1;
      ring_high_edges <= 0;
    end else begin
      if (ring_low_edges >= 3 && ring_high_edges < 2 && up)
        fail("ring_in_ready or ring_out_valid is high just after ring_rst_n rises");
      ring_high_edges <= ring_high_edges + 1;
    end
  end

  // outputs from the third edge after a reset pin falls, while the pin is low and at the edge after it rises
  logic  core_edge_watch;
  int    core_fall_edges;
  logic  core_pin_was;
  logic  ring_edge_watch;
  int    ring_fall_edges;
  logic  ring_pin_was;
  string edge_note;

  always @(posedge clk) begin
    int edge_number;

    if (core_edge_watch) begin
      edge_number = core_fall_edges + 1;
      if (edge_number >= 3 && (!rst_n || !core_pin_was) && (coef_ready || pred_ready || nbr_ready || sign_valid))
        fail($sformatf("%s: at clk edge E%0d, inside the core reset, coef_ready %0b pred_ready %0b nbr_ready %0b sign_valid %0b",
                       edge_note, edge_number, coef_ready, pred_ready, nbr_ready, sign_valid));
      core_fall_edges <= edge_number;
      core_pin_was    <= rst_n;
    end
  end

  always @(posedge ring_clk) begin
    int edge_number;

    if (ring_edge_watch) begin
      edge_number = ring_fall_edges + 1;
      if (edge_number >= 3 && (!ring_rst_n || !ring_pin_was) && (ring_in_ready || ring_out_valid))
        fail($sformatf("%s: at ring_clk edge E%0d, inside the ring reset, ring_in_ready %0b ring_out_valid %0b",
                       edge_note, edge_number, ring_in_ready, ring_out_valid));
      ring_fall_edges <= edge_number;
      ring_pin_was    <= ring_rst_n;
    end
  end

  // ring master
  logic [7:0] tx_byte  [BYTES];
  logic       tx_start [BYTES];
  int         tx_head;
  int         tx_tail;
  int         tx_stop;

  always @(posedge ring_clk) begin
    int   at;
    logic up;

    at = tx_head;
    up = tx_valid;
    if (tx_valid && tx_ready) begin
      at++;
      up = 1'b0;
    end
    if (ring_on && !up && at < tx_tail && at < tx_stop && !chance(ring_stall_pct)) begin
      tx_data  <= tx_byte[at % BYTES];
      tx_first <= tx_start[at % BYTES];
      up = 1'b1;
    end
    tx_head    <= at;
    tx_valid   <= up;
    node_stall <= chance(ring_stall_pct);
  end

  logic [47:0] rx_frame [FRAMES];
  int          rx_count;
  int          rx_taken;
  logic [47:0] rx_buf;
  int          rx_bytes;
  logic        rx_open;
  int          rx_cut;
  int          rx_stray;

  always @(posedge ring_clk) begin
    if (rx_valid && rx_ready) begin
      if (rx_first) begin
        if (rx_open)
          rx_cut <= rx_cut + 1;
        rx_buf   <= {40'd0, rx_data};
        rx_bytes <= 1;
        rx_open  <= 1'b1;
      end else if (!rx_open) begin
        rx_stray <= rx_stray + 1;
      end else if (rx_bytes == 5) begin
        rx_frame[rx_count % FRAMES] <= {rx_data, rx_buf[39:0]};
        rx_count <= rx_count + 1;
        rx_open  <= 1'b0;
      end else begin
        rx_buf[8*rx_bytes +: 8] <= rx_data;
        rx_bytes <= rx_bytes + 1;
      end
    end
    rx_ready <= ring_on && !chance(ring_stall_pct);
  end

  // frames through the dut's own ring node
  logic [47:0] din_buf;
  int          din_bytes;
  logic        din_open;
  int          din_frames;
  longint      din_done_cycle;
  logic [47:0] dexp_frame [FRAMES];
  int          dexp_head;
  int          dexp_tail;
  logic [47:0] dout_buf;
  int          dout_bytes;
  logic        dout_open;
  int          dout_frames;
  longint      dout_cmd_cycle;

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_low_edges == 2 && ring_high_edges == 0) begin
      din_open <= 1'b0;
    end else if (ring_in_valid && ring_in_ready) begin
      if (ring_in_first) begin
        din_buf   <= {40'd0, ring_in_data};
        din_bytes <= 1;
        din_open  <= 1'b1;
      end else if (din_open && din_bytes == 5) begin
        din_open       <= 1'b0;
        din_frames     <= din_frames + 1;
        din_done_cycle <= cycle;
        // a frame completed after ring_rst_n fell is dropped with the aborted traffic
        if (ring_rst_n) begin
          dexp_frame[dexp_tail % FRAMES] <= {ring_in_data, din_buf[39:0]};
          dexp_tail <= dexp_tail + 1;
        end
      end else if (din_open) begin
        din_buf[8*din_bytes +: 8] <= ring_in_data;
        din_bytes <= din_bytes + 1;
      end
    end
  end

  function automatic logic forwarded_ok(input logic [47:0] sent, input logic [47:0] seen);
    logic [7:0] hop;

    hop = sent[7:0];
    if (hop == 8'hff)
      return seen == sent;
    if (hop != 8'd0)
      return seen == {sent[47:8], hop - 8'd1};
    return seen[7:0] == 8'hff && seen[12:8] == sent[12:8] && !seen[15] && seen[14:13] != 2'd0
           && (!sent[12] || seen[47:16] == sent[47:16]);
  endfunction

  always @(posedge ring_clk) begin
    logic [47:0] frame;

    if (!ring_rst_n && ring_low_edges == 2 && ring_high_edges == 0) begin
      dout_open <= 1'b0;
      dexp_head <= dexp_tail;
    end else if (ring_out_valid && ring_out_ready) begin
      if (ring_out_first) begin
        if (dout_open)
          fail("the engine started a ring frame inside another one");
        dout_buf   <= {40'd0, ring_out_data};
        dout_bytes <= 1;
        dout_open  <= 1'b1;
      end else if (!dout_open) begin
        fail("the engine sent a ring byte outside a frame");
      end else begin
        if (dout_bytes == 1)
          dout_cmd_cycle <= cycle;
        dout_buf[8*dout_bytes +: 8] <= ring_out_data;
        dout_bytes <= dout_bytes + 1;
        if (dout_bytes == 5) begin
          frame = {ring_out_data, dout_buf[39:0]};
          dout_open   <= 1'b0;
          dout_frames <= dout_frames + 1;
          if (dexp_head >= dexp_tail)
            fail($sformatf("the engine sent ring frame %012h that it had not received", frame));
          else if (!forwarded_ok(dexp_frame[dexp_head % FRAMES], frame))
            fail($sformatf("the engine sent ring frame %012h for received frame %012h", frame, dexp_frame[dexp_head % FRAMES]));
          dexp_head <= dexp_head + 1;
        end
      end
    end
  end

  // ring access by the master
  int dut_hop;
  int node_hop;

  task automatic send_byte(input logic [7:0] value, input logic start);
    tx_byte[tx_tail % BYTES]  = value;
    tx_start[tx_tail % BYTES] = start;
    tx_tail++;
  endtask

  task automatic send_frame(input logic [47:0] frame);
    for (int i = 0; i < 6; i++)
      send_byte(frame[8*i +: 8], i == 0);
  endtask

  function automatic logic [47:0] make_frame(input int hop, input int addr, input logic write, input logic [31:0] data);
    return {data, 3'b000, write, addr[3:0], hop[7:0]};
  endfunction

  task automatic wait_frame(output logic [47:0] frame);
    int waited;

    waited = 0;
    while (rx_count <= rx_taken) begin
      ring_tick();
      waited++;
      if (waited > 2000)
        fail("a ring frame did not come back");
    end
    frame = rx_frame[rx_taken % FRAMES];
    rx_taken++;
  endtask

  task automatic ring_quiet(input int count);
    ring_ticks(count);
    if (rx_count != rx_taken)
      fail($sformatf("%0d more ring frames came back than were sent", rx_count - rx_taken));
  endtask

  task automatic ring_access(input int hop, input int addr, input logic write, input logic [31:0] data,
                             output int response, output logic [31:0] value);
    logic [47:0] sent;
    logic [47:0] seen;

    if (rx_count != rx_taken)
      fail($sformatf("%0d more ring frames came back than were sent", rx_count - rx_taken));
    sent = make_frame(hop, addr, write, data);
    send_frame(sent);
    wait_frame(seen);
    if (seen[7:0] != 8'hff || seen[12:8] != sent[12:8] || seen[15])
      fail($sformatf("ring frame %012h came back as %012h", sent, seen));
    response = seen[14:13];
    value    = seen[47:16];
  endtask

  task automatic expect_read(input int hop, input int addr, input logic [31:0] want);
    int response;
    logic [31:0] value;

    ring_access(hop, addr, 1'b0, 32'd0, response, value);
    if (response != 1 || value !== want)
      fail($sformatf("read of register %0d at hop %0d gave response %0d value %08h, expected 1 and %08h",
                     addr, hop, response, value, want));
  endtask

  task automatic expect_write(input int hop, input int addr, input logic [31:0] data, input int want);
    int response;
    logic [31:0] value;

    ring_access(hop, addr, 1'b1, data, response, value);
    if (response != want)
      fail($sformatf("write of register %0d at hop %0d gave response %0d, expected %0d", addr, hop, response, want));
    if (value !== data)
      fail($sformatf("write of register %0d at hop %0d changed the data bytes to %08h", addr, hop, value));
  endtask

  task automatic expect_response(input int hop, input int addr, input logic write, input int want);
    int response;
    logic [31:0] value;

    ring_access(hop, addr, write, 32'h0bad_f00d, response, value);
    if (response != want)
      fail($sformatf("%s of register %0d at hop %0d gave response %0d, expected %0d",
                     write ? "write" : "read", addr, hop, response, want));
  endtask

  task automatic expect_pass(input logic [47:0] sent, input logic [47:0] want);
    logic [47:0] seen;

    if (rx_count != rx_taken)
      fail($sformatf("%0d more ring frames came back than were sent", rx_count - rx_taken));
    send_frame(sent);
    wait_frame(seen);
    if (seen !== want)
      fail($sformatf("ring frame %012h came back as %012h, expected %012h", sent, seen, want));
  endtask

  task automatic ring_drain();
    int waited;

    waited = 0;
    while (tx_head < tx_tail || tx_valid || dexp_head < dexp_tail || din_open) begin
      ring_tick();
      waited++;
      if (waited > 2000)
        fail("the ring did not drain");
    end
    ring_ticks(40);
  endtask

  // case loading
  task automatic load_case(input string name);
    for (int i = 0; i < DEPTH; i++)
      rec[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, rec);
    if (rec[0][299:296] == 4'd0)
      fail({"case file tests/cases/", name, ".hex is missing or empty"});
  endtask

  function automatic int samples_of(input logic [31:0] hdr);
    return (4 << hdr[8:7]) * (4 << hdr[10:9]);
  endfunction

  // every record of a case into the queues, in file order
  task automatic queue_case(input string name, input logic need_blocks);
    int   first_block;
    int   first_word;
    int   segment;
    int   kind;
    logic pair_pred;
    logic pair_nbr;
    int   i;

    load_case(name);
    first_block = block_count;
    first_word  = exp_tail;
    segment     = -1;
    pair_pred   = 1'b0;
    pair_nbr    = 1'b0;
    for (i = 0; i < DEPTH; i++) begin
      kind = rec[i][299:296];
      if (kind == 0)
        break;
      case (kind)
        1: begin
          if (rec[i][4]) begin
            blk_tag[block_count]       = rec[i][3:0];
            blk_lw[block_count]        = rec[i][8:7];
            blk_lh[block_count]        = rec[i][10:9];
            blk_segment[block_count]   = segment;
            blk_last_coef[block_count] = -1;
            blk_sign[block_count]      = -1;
            block_count++;
          end
          coef_rec[coef_tail]   = i;
          coef_mod[coef_tail]   = '0;
          coef_epoch[coef_tail] = bar_count;
          coef_block[coef_tail] = block_count > first_block ? block_count - 1 : -1;
          coef_tail++;
        end
        2: begin
          if (pair_pred && !rec[i][164])
            fail({name, ": the prediction beat after a pair record is not a first beat"});
          pred_rec[pred_tail]   = i;
          pred_epoch[pred_tail] = bar_count;
          pred_pair[pred_tail]  = pair_pred;
          pair_pred = 1'b0;
          pred_tail++;
        end
        3: begin
          nbr_rec[nbr_tail]   = i;
          nbr_mod[nbr_tail]   = '0;
          nbr_epoch[nbr_tail] = bar_count;
          nbr_pair[nbr_tail]  = pair_nbr;
          pair_nbr = 1'b0;
          nbr_tail++;
        end
        4: begin
          exp_word[exp_tail]  = rec[i][31:0];
          exp_need[exp_tail]  = rec[i][35:32] == 4'd0;
          exp_block[exp_tail] = -1;
          exp_tail++;
        end
        5: begin
          bar_coef[bar_count] = coef_tail;
          bar_pred[bar_count] = pred_tail;
          bar_nbr[bar_count]  = nbr_tail;
          bar_exp[bar_count]  = exp_tail;
          bar_count++;
        end
        6: begin
          seg_kind[seg_count]    = rec[i][3:0];
          seg_samples[seg_count] = rec[i][35:4];
          seg_blocks[seg_count]  = rec[i][67:36];
          segment = seg_count;
          seg_count++;
        end
        7: begin
          pair_pred = 1'b1;
          pair_nbr  = 1'b1;
        end
        8: ;
        default: fail($sformatf("%s: record %0d has the unknown type %0d", name, i, kind));
      endcase
    end
    if (i >= DEPTH)
      fail({name, ": no end record"});
    if (pair_pred || pair_nbr)
      fail({name, ": a pair record is not followed by a neighbor write and a prediction beat"});

    // the k-th expected word belongs to the k-th block when the counts agree
    if (exp_tail - first_word == block_count - first_block) begin
      for (int k = 0; k < exp_tail - first_word; k++) begin
        if (exp_word[first_word + k][31:28] != blk_tag[first_block + k][3:0])
          fail($sformatf("%s: expected word %0d does not carry the tag of block %0d", name, k, k));
        exp_block[first_word + k] = first_block + k;
      end
    end else if (need_blocks) begin
      fail($sformatf("%s: %0d expected words for %0d blocks", name, exp_tail - first_word, block_count - first_block));
    end
    $display("case %s: %0d records, %0d blocks", name, i, block_count - first_block);
  endtask

  // blocks of a case, so that the bench can send them in any order
  task automatic table_case(input string name);
    int kind;
    int coefs;
    int preds;
    int words;
    int pblocks;

    load_case(name);
    tab_count = 0;
    coefs     = 0;
    preds     = 0;
    words     = 0;
    pblocks   = 0;
    for (int i = 0; i < DEPTH; i++) begin
      kind = rec[i][299:296];
      if (kind == 0)
        break;
      if (kind == 1) begin
        if (rec[i][4]) begin
          tab_coef[tab_count]  = coefs;
          tab_beats[tab_count] = 0;
          tab_hdr[tab_count]   = rec[i][31:0];
          tab_count++;
        end
        if (tab_count == 0)
          fail({name, ": a coefficient beat comes before the first block"});
        coef_list[coefs] = i;
        coefs++;
        tab_beats[tab_count - 1]++;
      end else if (kind == 2) begin
        if (rec[i][164]) begin
          tab_pred[pblocks]   = preds;
          tab_pbeats[pblocks] = 0;
          pblocks++;
        end
        if (pblocks == 0)
          fail({name, ": a prediction beat comes before the first block"});
        pred_list[preds] = i;
        preds++;
        tab_pbeats[pblocks - 1]++;
      end else if (kind == 4) begin
        tab_word[words] = rec[i][31:0];
        words++;
      end
    end
    if (pblocks != tab_count || words != tab_count)
      fail($sformatf("%s: %0d coefficient blocks, %0d prediction blocks, %0d words", name, tab_count, pblocks, words));
    for (int b = 0; b < tab_count; b++) begin
      if (tab_word[b][31:28] != tab_hdr[b][3:0] || rec[pred_list[tab_pred[b]]][163:160] != tab_hdr[b][3:0])
        fail($sformatf("%s: block %0d carries different tags", name, b));
      if (tab_beats[b] != samples_of(tab_hdr[b]) / 16)
        fail($sformatf("%s: block %0d has %0d coefficient beats", name, b, tab_beats[b]));
    end
  endtask

  task automatic push_coef(input int b, input int from, input int to, input logic [31:0] mod);
    for (int i = from; i < to; i++) begin
      coef_rec[coef_tail]   = coef_list[tab_coef[b] + i];
      coef_mod[coef_tail]   = mod;
      coef_epoch[coef_tail] = 0;
      coef_block[coef_tail] = -1;
      coef_tail++;
    end
  endtask

  task automatic push_pred(input int b, input int from, input int to);
    for (int i = from; i < to; i++) begin
      pred_rec[pred_tail]   = pred_list[tab_pred[b] + i];
      pred_epoch[pred_tail] = 0;
      pred_pair[pred_tail]  = 1'b0;
      pred_tail++;
    end
  endtask

  task automatic push_word(input logic [31:0] word, input logic need);
    exp_word[exp_tail]  = word;
    exp_need[exp_tail]  = need;
    exp_block[exp_tail] = -1;
    exp_tail++;
  endtask

  task automatic push_block(input int b, input logic need);
    push_coef(b, 0, tab_beats[b], '0);
    push_pred(b, 0, tab_pbeats[b]);
    push_word(tab_word[b], need);
  endtask

  task automatic push_bad_neighbor();
    nbr_rec[nbr_tail]   = -1;
    nbr_mod[nbr_tail]   = 32'h0000_0003;
    nbr_epoch[nbr_tail] = 0;
    nbr_pair[nbr_tail]  = 1'b0;
    nbr_tail++;
  endtask

  function automatic logic core_idle();
    return coef_head == coef_tail && pred_head == pred_tail && nbr_head == nbr_tail && !coef_valid && !pred_valid && !nbr_valid;
  endfunction

  // every record taken and every required word seen
  task automatic core_drain();
    while (!(core_idle() && exp_head == exp_tail)) begin
      tick();
      if (cycle - last_activity > 5000)
        fail($sformatf("no transfer for 5000 cycles: coefficient beat %0d of %0d (header %08h, valid %0b), prediction beat %0d of %0d (tag %0d, first %0b, valid %0b), neighbor write %0d of %0d, sign word %0d of %0d (%08h)",
                       coef_head, coef_tail, coef_hdr, coef_valid, pred_head, pred_tail, pred_tag, pred_first, pred_valid,
                       nbr_head, nbr_tail, exp_head, exp_tail, exp_word[exp_head]));
      if (core_idle() && cycle - last_word_cycle > 3000) begin
        for (int p = exp_head; p < exp_tail; p++)
          if (exp_need[p])
            fail($sformatf("sign word %0d (%08h, tag %0d) never came", p, exp_word[p], exp_word[p][31:28]));
        break;
      end
    end
    ticks(20);
  endtask

  task automatic run_case(input string name);
    queue_case(name, 1'b0);
    core_drain();
  endtask

  // throughput and latency of the measured segments
  task automatic workload_figures();
    int     first [SEGMENTS];
    int     last  [SEGMENTS];
    int     count [SEGMENTS];
    int     samples;
    int     interval;
    longint latency;
    real    rate;
    real    worst_rate;
    int     sustained;
    int     partitions;

    for (int s = 0; s < seg_count; s++) begin
      first[s] = -1;
      last[s]  = -1;
      count[s] = 0;
    end
    for (int b = 0; b < block_count; b++) begin
      if (blk_segment[b] >= 0) begin
        if (first[blk_segment[b]] < 0)
          first[blk_segment[b]] = b;
        last[blk_segment[b]] = b;
        count[blk_segment[b]]++;
        if (blk_sign[b] < 0 || blk_last_coef[b] < 0)
          fail($sformatf("block %0d of a measured segment has no sign word", b));
      end
    end

    interval   = 0;
    latency    = 0;
    worst_rate = 0.0;
    sustained  = 0;
    partitions = 0;
    for (int s = 0; s < seg_count; s++) begin
      if (count[s] != seg_blocks[s] || count[s] < 2)
        fail($sformatf("segment %0d has %0d blocks, its mark says %0d", s, count[s], seg_blocks[s]));
      if (seg_kind[s] == 1) begin
        sustained++;
        if ((blk_sign[last[s]] - blk_sign[first[s]] + count[s] - 2) / (count[s] - 1) > interval)
          interval = (blk_sign[last[s]] - blk_sign[first[s]] + count[s] - 2) / (count[s] - 1);
        for (int b = first[s]; b <= last[s]; b++)
          if (blk_sign[b] - blk_last_coef[b] > latency)
            latency = blk_sign[b] - blk_last_coef[b];
      end else if (seg_kind[s] == 2) begin
        partitions++;
        samples = 0;
        for (int b = first[s]; b <= last[s]; b++)
          samples += (4 << blk_lw[b]) * (4 << blk_lh[b]);
        if (samples != seg_samples[s])
          fail($sformatf("segment %0d holds %0d samples, its mark says %0d", s, samples, seg_samples[s]));
        samples -= (4 << blk_lw[first[s]]) * (4 << blk_lh[first[s]]);
        rate = real'(blk_sign[last[s]] - blk_sign[first[s]]) / real'(samples);
        $display("partition %0dx%0d: %0d blocks, %.3f cycles a sample", 4 << blk_lw[first[s]], 4 << blk_lh[first[s]], count[s], rate);
        if (rate > worst_rate)
          worst_rate = rate;
      end
    end
    if (sustained == 0 || partitions == 0)
      fail("the workload lacks a sustained 8x8 segment or a partition segment");

    $display("FIGURE block_interval_cycles %0d", interval);
    $display("FIGURE sign_latency_cycles %0d", latency);
    $display("FIGURE cycles_per_sample %.2f", worst_rate);
    if (interval > 72)
      fail($sformatf("block interval %0d cycles is over 72", interval));
    if (latency > 144)
      fail($sformatf("sign latency %0d cycles is over 144", latency));
    if (worst_rate > 1.25)
      fail($sformatf("%.3f cycles a sample is over 1.25", worst_rate));
  endtask

  task automatic latency_check();
    longint worst;
    int     checked;

    worst   = 0;
    checked = 0;
    for (int b = 0; b < block_count; b++) begin
      if (blk_lw[b] == 1 && blk_lh[b] == 1) begin
        if (blk_sign[b] < 0)
          fail($sformatf("8x8 block %0d has no sign word", b));
        if (blk_sign[b] - blk_last_coef[b] > 144)
          fail($sformatf("8x8 block %0d took %0d cycles from its last coefficient beat to its sign word",
                         b, blk_sign[b] - blk_last_coef[b]));
        if (blk_sign[b] - blk_last_coef[b] > worst)
          worst = blk_sign[b] - blk_last_coef[b];
        checked++;
      end
    end
    if (checked == 0)
      fail("the latency case holds no 8x8 block");
    $display("latency: %0d 8x8 blocks, at most %0d cycles", checked, worst);
  endtask

  // resets
  task automatic core_reset(input int hold);
    tick();
    #(period_ns * 0.1);
    rst_n = 1'b0;
    ticks(hold);
    rst_n = 1'b1;
    ticks(4);
  endtask

  task automatic ring_reset(input int hold);
    ring_tick();
    #0.7;
    ring_rst_n = 1'b0;
    ring_ticks(hold);
    ring_rst_n = 1'b1;
    ring_ticks(4);
  endtask

  // the producers drop their queues at the next clk edge and then offer what is pushed after it
  task automatic flush_core();
    coef_flush_to = coef_tail;
    pred_flush_to = pred_tail;
    nbr_flush_to  = nbr_tail;
    exp_flush_to  = exp_tail;
    core_flush    = 1'b1;
    tick();
    core_flush    = 1'b0;
  endtask

  task automatic wait_coef_taken(input int position);
    int waited;

    waited = 0;
    while (coef_head <= position) begin
      tick();
      waited++;
      if (waited > 5000)
        fail("a coefficient beat was never accepted");
    end
  endtask

  task automatic wait_pred_taken(input int position);
    int waited;

    waited = 0;
    while (pred_head <= position) begin
      tick();
      waited++;
      if (waited > 5000)
        fail("a prediction beat was never accepted");
    end
  endtask

  // rst_n in mid-block, then the streams resume elsewhere
  task automatic reset_core_test();
    int big [BLOCKS];
    int count;
    int b;
    int variant;
    int coef_block_from;
    int coef_beat_from;
    int pred_block_from;
    int pred_beat_from;
    int clean;
    int last;
    int coef_start;
    int pred_start;

    table_case("reset_core");
    count = 0;
    for (int i = 1; i + 4 < tab_count; i++)
      if (tab_hdr[i][8:7] == 2'd2 && tab_hdr[i][10:9] == 2'd2) begin
        big[count] = i;
        count++;
      end
    if (count == 0)
      fail("reset_core: no 16x16 block with room around it");
    // the second round adds stalls on every port, so the reset also meets a full sign queue
    for (int episode = 0; episode < 36; episode++) begin
      b = big[(episode * 7) % count];
      variant = (episode + episode / 18 * 2) % 5;
      stall_pct      = episode < 18 ? 0 : 30;
      sign_stall_pct = episode < 18 ? 20 : 60;

      // traffic up to the reset
      for (int i = b - 1; i < b; i++)
        push_block(i, 1'b0);
      coef_start = coef_tail;
      pred_start = pred_tail;
      for (int i = b; i <= b + 2; i++)
        push_block(i, 1'b0);
      if (episode % 18 < 16)
        wait_coef_taken(coef_start + episode % 18);
      else
        wait_pred_taken(pred_start + episode % 18 - 16);
      rst_n = 1'b0;

      // resume points, chosen after the reset has acted
      ticks(4);
      case (variant)
        0: begin
          coef_block_from = b + 1;
          coef_beat_from  = 0;
          pred_block_from = b + 1;
          pred_beat_from  = 0;
        end
        1: begin
          coef_block_from = b;
          coef_beat_from  = episode % 18 < 15 ? episode % 18 + 1 : 9;
          pred_block_from = b + 1;
          pred_beat_from  = 0;
        end
        2: begin
          coef_block_from = b + 1;
          coef_beat_from  = 0;
          pred_block_from = b + 2;
          pred_beat_from  = 0;
        end
        3: begin
          coef_block_from = b + 2;
          coef_beat_from  = 0;
          pred_block_from = b + 1;
          pred_beat_from  = 0;
        end
        default: begin
          coef_block_from = b;
          coef_beat_from  = 0;
          pred_block_from = b;
          pred_beat_from  = 1;
        end
      endcase
      // the first block that both streams start from its first beat
      clean = coef_beat_from == 0 ? coef_block_from : coef_block_from + 1;
      if ((pred_beat_from == 0 ? pred_block_from : pred_block_from + 1) > clean)
        clean = pred_beat_from == 0 ? pred_block_from : pred_block_from + 1;
      last = clean + 2;

      flush_core();
      push_coef(coef_block_from, coef_beat_from, tab_beats[coef_block_from], '0);
      for (int i = coef_block_from + 1; i <= last; i++)
        push_coef(i, 0, tab_beats[i], '0);
      push_pred(pred_block_from, pred_beat_from, tab_pbeats[pred_block_from]);
      for (int i = pred_block_from + 1; i <= last; i++)
        push_pred(i, 0, tab_pbeats[i]);
      for (int i = clean; i <= last; i++)
        push_word(tab_word[i], 1'b1);

      ticks(2 + episode % 5);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      core_drain();
    end
    stall_pct      = 0;
    sign_stall_pct = 0;
  endtask

  // directed core traffic with known register counts
  int counted_blocks;
  int counted_drops;
  int counted_errors;

  task automatic counted_traffic();
    int big;
    int cut;
    int b;

    counted_blocks = 0;
    counted_drops  = 0;
    counted_errors = 0;
    for (int i = 0; i < tab_count; i++)
      if (tab_hdr[i][30] || tab_hdr[i][31] || tab_hdr[i][6:5] == 2'd3 || tab_hdr[i][12:11] == 2'd3 || tab_hdr[i][14:13] == 2'd3)
        fail("the counted traffic needs legal blocks without available neighbors");
    big = -1;
    for (int i = 9; i < tab_count && big < 0; i++)
      if (tab_hdr[i][8:7] == 2'd2 && tab_hdr[i][10:9] == 2'd2)
        big = i;
    cut = -1;
    for (int i = big + 1; i < tab_count && cut < 0; i++)
      if (tab_hdr[i][8:7] == 2'd2 && tab_hdr[i][10:9] == 2'd2)
        cut = i;
    if (big < 0 || cut < 0 || tab_count < 10)
      fail("the counted traffic needs ten blocks and two later 16x16 blocks");

    for (b = 0; b < 4; b++) begin
      push_block(b, 1'b1);
      counted_blocks++;
    end

    // coefficient block 4 is older than prediction block 5 and is dropped
    push_coef(4, 0, tab_beats[4], '0);
    push_coef(5, 0, tab_beats[5], '0);
    push_pred(5, 0, tab_pbeats[5]);
    push_word(tab_word[5], 1'b1);
    counted_blocks++;
    counted_drops++;

    // with no available position the signs stay zero, so illegal fields leave the word as it is
    push_coef(6, 0, tab_beats[6], 32'h0000_0060 & ~tab_hdr[6]);
    push_pred(6, 0, tab_pbeats[6]);
    push_word(tab_word[6], 1'b1);
    counted_blocks++;
    counted_errors++;

    push_coef(7, 0, 1, 32'h0000_1800 & ~tab_hdr[7]);
    push_coef(7, 1, tab_beats[7], '0);
    push_pred(7, 0, tab_pbeats[7]);
    push_word(tab_word[7], 1'b1);
    counted_blocks++;
    counted_errors++;

    push_bad_neighbor();
    counted_errors++;

    // a first beat after the candidate region ends the 16x16 block early
    push_coef(big, 0, 6, '0);
    push_pred(big, 0, tab_pbeats[big]);
    push_word(tab_word[big], 1'b1);
    counted_blocks++;
    counted_errors++;

    // the next first prediction beat ends a 16x16 prediction block after one beat
    push_coef(cut, 0, tab_beats[cut], '0);
    push_pred(cut, 0, 1);
    push_word(tab_word[cut], 1'b1);
    counted_blocks++;
    counted_errors++;

    push_block(8, 1'b1);
    counted_blocks++;
    push_bad_neighbor();
    counted_errors++;
  endtask

  // ring register checks
  task automatic register_values(input int hop, input logic [9:0] admit, input logic [31:0] scratch);
    expect_read(hop, REG_ID, ID_VALUE);
    expect_read(hop, REG_ADMIT, {22'd0, admit});
    expect_read(hop, REG_SCRATCH, scratch);
    expect_read(hop, REG_REVISION, REVISION_VALUE);
  endtask

  task automatic register_walk(input int hop, input logic [31:0] counts [3]);
    expect_read(hop, REG_ID, ID_VALUE);
    expect_write(hop, REG_ADMIT, 32'hffff_ffff, 1);
    expect_read(hop, REG_ADMIT, 32'h0000_03ff);
    expect_write(hop, REG_ADMIT, 32'h8000_0155, 1);
    expect_read(hop, REG_ADMIT, 32'h0000_0155);
    expect_write(hop, REG_ADMIT, ADMIT_RESET, 1);
    expect_read(hop, REG_ADMIT, ADMIT_RESET);
    expect_write(hop, REG_SCRATCH, 32'ha5c3_1e0f, 1);
    expect_read(hop, REG_SCRATCH, 32'ha5c3_1e0f);
    expect_write(hop, REG_SCRATCH, 32'h5a3c_e1f0, 1);
    expect_read(hop, REG_SCRATCH, 32'h5a3c_e1f0);
    for (int addr = REG_BLOCKS; addr <= REG_ERRORS; addr++) begin
      expect_write(hop, addr, 32'h1234_5678, 3);
      expect_read(hop, addr, counts[addr - REG_BLOCKS]);
    end
    expect_write(hop, REG_ID, 32'h1234_5678, 3);
    expect_read(hop, REG_ID, ID_VALUE);
    expect_write(hop, REG_REVISION, 32'h0000_00ff, 3);
    expect_read(hop, REG_REVISION, REVISION_VALUE);
    for (int addr = 7; addr < 16; addr++) begin
      expect_response(hop, addr, 1'b0, 3);
      expect_response(hop, addr, 1'b1, 3);
    end
    expect_read(hop, REG_SCRATCH, 32'h5a3c_e1f0);
    expect_read(hop, REG_ADMIT, ADMIT_RESET);
  endtask

  task automatic wait_din(input int frames, input int bytes);
    int waited;

    waited = 0;
    while (din_frames < frames && !(din_open && din_bytes >= bytes && din_frames == frames - 1)) begin
      @(posedge ring_clk);
      #0.5;
      waited++;
      if (waited > 2000)
        fail("the engine did not take a ring frame");
    end
  endtask

  task automatic wait_dout(input int frames, input int bytes);
    int waited;

    waited = 0;
    while (dout_frames < frames && !(dout_open && dout_bytes >= bytes && dout_frames == frames - 1)) begin
      @(posedge ring_clk);
      #0.5;
      waited++;
      if (waited > 2000)
        fail("the engine did not send a ring frame");
    end
  endtask

  // ring_rst_n at byte offsets of frames into and out of the engine
  task automatic ring_reset_sweep();
    logic [31:0] dut_value;
    logic [31:0] node_value;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] written;
    logic        certain;
    logic        pause;
    int          hop;
    int          response;
    int          mark;
    int          offset;

    dut_value  = 32'h0d0d_0000;
    node_value = 32'h0e0e_0000;
    expect_write(dut_hop, REG_SCRATCH, dut_value, 1);
    expect_write(node_hop, REG_SCRATCH, node_value, 1);
    expect_write(dut_hop, REG_ADMIT, 32'd57, 1);

    for (int event_index = 0; event_index < 30; event_index++) begin
      hop     = event_index % 2 == 0 || event_index >= 24 ? dut_hop : node_hop;
      offset  = event_index >= 24 ? event_index - 24 : (event_index / 2) % 6;
      pause   = event_index % 4 < 2;
      old     = hop == dut_hop ? dut_value : node_value;
      // bytes 3 and 4 read as the start of a write to SCRATCH if the framing slips
      written = {8'h5a, 8'h15, 8'h00, 8'(event_index + 1)};

      ring_drain();
      mark = tx_tail;
      if (event_index < 12 && pause)
        tx_stop = mark + offset + 1;
      send_frame(make_frame(hop, REG_SCRATCH, 1'b1, written));
      if (event_index < 12) begin
        wait_din(din_frames + 1, offset + 1);
        certain = pause ? offset < 5 : offset < 2;
      end else if (event_index < 24) begin
        wait_dout(dout_frames + 1, offset + 1);
        certain = hop == dut_hop || offset < 2;
      end else begin
        wait_din(din_frames + 1, 6);
        ring_ticks(offset);
        certain = 1'b0;
      end
      ring_rst_n = 1'b0;
      ring_ticks(3 + event_index % 4);
      #0.9;
      ring_rst_n = 1'b1;
      tx_stop = BYTES * 1024;
      ring_ticks(6);
      ring_drain();

      // the frame is either lost or answered exactly once
      if (rx_count > rx_taken + 1)
        fail("a ring frame came back twice after ring_rst_n");
      if (rx_count == rx_taken + 1) begin
        logic [47:0] seen;
        wait_frame(seen);
        if (seen[7:0] != 8'hff || seen[14:13] != 2'd1)
          fail($sformatf("after ring_rst_n the write frame came back as %012h", seen));
      end

      ring_access(hop, REG_SCRATCH, 1'b0, 32'd0, response, value);
      if (response != 1)
        fail($sformatf("read after ring_rst_n gave response %0d", response));
      if (certain && value !== (event_index >= 12 && event_index < 24 && hop == dut_hop ? written : old))
        fail($sformatf("ring_rst_n event %0d: SCRATCH at hop %0d is %08h", event_index, hop, value));
      if (!certain && value !== old && value !== written)
        fail($sformatf("ring_rst_n event %0d: SCRATCH at hop %0d is %08h, neither %08h nor %08h",
                       event_index, hop, value, old, written));
      if (hop == dut_hop)
        dut_value = value;
      else
        node_value = value;
      expect_read(hop == dut_hop ? node_hop : dut_hop, REG_SCRATCH, hop == dut_hop ? node_value : dut_value);
      expect_read(dut_hop, REG_ADMIT, 32'd57);
      expect_read(node_hop, REG_ADMIT, ADMIT_RESET);
    end
    expect_write(dut_hop, REG_ADMIT, ADMIT_RESET, 1);
  endtask

  // time from the last request byte into the engine to the answer's response byte out of it
  longint access_cycles;

  task automatic measure_access();
    logic [47:0] seen;
    longint start;

    ring_drain();
    send_frame(make_frame(dut_hop, REG_SCRATCH, 1'b1, 32'h0000_1111));
    wait_din(din_frames + 1, 6);
    start = din_done_cycle;
    wait_dout(dout_frames + 1, 2);
    access_cycles = dout_cmd_cycle - start;
    wait_frame(seen);
    ring_drain();
    $display("ring access: %0d clk cycles from the last request byte to the response byte", access_cycles);
    if (access_cycles < 8)
      fail("the ring access is faster than its synchronizers allow");
  endtask

  // rst_n at clk offsets after a register request
  task automatic core_reset_sweep(input logic short_pulse);
    logic [31:0] written;
    logic [31:0] value;
    logic [47:0] seen;
    int          response;
    int          errors;
    int          dones;
    longint      start;
    longint      offset;

    errors = 0;
    dones  = 0;
    for (int i = 0; i < 16; i++) begin
      written = 32'hc0de_0000 + i;
      ring_drain();
      send_frame(make_frame(dut_hop, REG_SCRATCH, 1'b1, written));
      wait_din(din_frames + 1, 6);
      start = din_done_cycle;
      while (cycle < start + i * access_cycles / 16)
        tick();
      offset = cycle - start;
      if (short_pulse) begin
        rst_n = 1'b0;
        #4.0;
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b0;
        ticks(40);
        rst_n = 1'b1;
      end
      wait_frame(seen);
      response = seen[14:13];
      if (seen[7:0] != 8'hff || (response != 1 && response != 2))
        fail($sformatf("rst_n %0d cycles after a request: the write came back as %012h", offset, seen));
      if (response == 1)
        dones++;
      else
        errors++;
      ticks(30);
      ring_quiet(20);
      expect_read(dut_hop, REG_ID, ID_VALUE);
      ring_access(dut_hop, REG_SCRATCH, 1'b0, 32'd0, response, value);
      if (response != 1)
        fail("the access after a core reset was not answered");
      // the write stands only if the core took the request after its reset had ended
      if (value !== 32'd0 && (value !== written || !short_pulse || seen[14:13] != 2'd1 || offset + 8 >= access_cycles))
        fail($sformatf("rst_n %0d cycles after a write request (%s pulse, response %0d): SCRATCH reads %08h",
                       offset, short_pulse ? "4 ns" : "long", seen[14:13], value));
    end
    $display("rst_n sweep (%s): %0d accesses done, %0d answered as core in reset", short_pulse ? "4 ns" : "long", dones, errors);
    if (errors == 0)
      fail("no rst_n offset caught a pending register access");
    if (!short_pulse && dones == 0)
      fail("no rst_n offset came after a register access had finished");
  endtask

  task automatic ring_test();
    logic [31:0] counts [3];
    logic [31:0] value;
    int          response;
    int          words_before;
    logic [47:0] seen;

    ring_order = 1'b0;
    dut_hop    = 0;
    node_hop   = 1;

    // reset values and access rules on both nodes
    counts = '{32'd0, 32'd0, 32'd0};
    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
    expect_read(dut_hop, REG_SCRATCH, 32'd0);
    register_walk(dut_hop, counts);
    register_walk(node_hop, counts);

    // frames for other nodes, and answered frames
    expect_pass(48'h0102_0304_0502, 48'h0102_0304_0500);
    expect_pass(48'h8899_aabb_35fe, 48'h8899_aabb_35fc);
    expect_pass(48'hdead_beef_5507, 48'hdead_beef_5505);
    expect_pass(48'h1122_3344_b5ff, 48'h1122_3344_b5ff);
    expect_pass(48'h0000_0000_00ff, 48'h0000_0000_00ff);

    // framing
    send_byte(8'h00, 1'b0);
    send_byte(8'h15, 1'b0);
    send_byte(8'h00, 1'b0);
    expect_read(dut_hop, REG_SCRATCH, 32'h5a3c_e1f0);
    send_byte(8'h00, 1'b1);
    send_byte(8'h15, 1'b0);
    send_byte(8'h77, 1'b0);
    expect_read(dut_hop, REG_SCRATCH, 32'h5a3c_e1f0);
    send_byte(8'h01, 1'b1);
    send_byte(8'h15, 1'b0);
    send_byte(8'h77, 1'b0);
    send_byte(8'h77, 1'b0);
    send_byte(8'h77, 1'b0);
    expect_read(node_hop, REG_SCRATCH, 32'h5a3c_e1f0);
    send_frame(make_frame(dut_hop, REG_SCRATCH, 1'b1, 32'h0000_5555));
    send_byte(8'h00, 1'b0);
    send_byte(8'h15, 1'b0);
    send_byte(8'h66, 1'b0);
    send_byte(8'h66, 1'b0);
    send_byte(8'h66, 1'b0);
    send_byte(8'h66, 1'b0);
    wait_frame(seen);
    if (seen != {32'h0000_5555, 8'h35, 8'hff})
      fail($sformatf("write frame followed by extra bytes came back as %012h", seen));
    ring_quiet(60);
    expect_read(dut_hop, REG_SCRATCH, 32'h0000_5555);

    // the same rules with stalls on every ring port
    ring_stall_pct = 30;
    register_values(dut_hop, 10'(ADMIT_RESET), 32'h0000_5555);
    expect_write(node_hop, REG_SCRATCH, 32'h0000_6666, 1);
    register_values(node_hop, 10'(ADMIT_RESET), 32'h0000_6666);
    expect_pass(48'h4444_4444_4409, 48'h4444_4444_4407);
    ring_stall_pct = 0;

    // counters, with a read while the core is busy
    table_case("reset_ring");
    core_reset(10);
    words_before = words_seen;
    counted_traffic();
    ring_access(dut_hop, REG_BLOCKS, 1'b0, 32'd0, response, value);
    if (response != 1 || value > words_seen - words_before)
      fail($sformatf("BLOCK_COUNT read %0d with %0d sign words sent", value, words_seen - words_before));
    core_drain();
    counts = '{counted_blocks, counted_drops, counted_errors};
    if (words_seen - words_before != counted_blocks)
      fail($sformatf("%0d sign words for %0d blocks", words_seen - words_before, counted_blocks));
    expect_read(dut_hop, REG_BLOCKS, counted_blocks);
    expect_read(dut_hop, REG_DROPS, counted_drops);
    expect_read(dut_hop, REG_ERRORS, counted_errors);
    register_walk(dut_hop, counts);

    // a long core reset, answered with response 2, with frames for the other node still passed on
    tick();
    rst_n = 1'b0;
    ring_ticks(8);
    expect_response(dut_hop, REG_ID, 1'b0, 2);
    expect_response(dut_hop, REG_SCRATCH, 1'b1, 2);
    expect_read(node_hop, REG_SCRATCH, 32'h0000_6666);
    expect_write(node_hop, REG_SCRATCH, 32'h0000_7777, 1);
    expect_pass(48'h0102_0304_0503, 48'h0102_0304_0501);
    expect_response(dut_hop, REG_ADMIT, 1'b0, 2);
    rst_n = 1'b1;
    ring_ticks(8);
    expect_read(dut_hop, REG_SCRATCH, 32'd0);
    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
    expect_read(dut_hop, REG_BLOCKS, 32'd0);
    expect_read(node_hop, REG_SCRATCH, 32'h0000_7777);

    // rst_n swept over a register access
    measure_access();
    core_reset_sweep(1'b0);
    core_reset_sweep(1'b1);

    // the other order round the ring: node first, then the engine
    ring_drain();
    core_reset(10);
    ring_ticks(8);
    ring_order = 1'b1;
    dut_hop    = 1;
    node_hop   = 0;
    register_values(dut_hop, 10'(ADMIT_RESET), 32'd0);
    register_values(node_hop, 10'(ADMIT_RESET), 32'h0000_7777);
    expect_write(dut_hop, REG_SCRATCH, 32'h0000_8888, 1);
    expect_read(dut_hop, REG_SCRATCH, 32'h0000_8888);
    expect_pass(48'h0102_0304_0504, 48'h0102_0304_0502);
    expect_pass(48'h1122_3344_b5ff, 48'h1122_3344_b5ff);
    ring_drain();
    ring_quiet(20);
  endtask

  logic traffic_on;

  task automatic core_traffic();
    int b;

    b = 0;
    while (traffic_on) begin
      tick();
      if (coef_tail - coef_head < 64) begin
        push_block(b, 1'b1);
        b = (b + 1) % tab_count;
      end
    end
  endtask

  task automatic reset_ring_test();
    logic [31:0] counts [3];

    ring_order = 1'b0;
    dut_hop    = 0;
    node_hop   = 1;
    table_case("reset_ring");
    stall_pct      = 20;
    sign_stall_pct = 20;

    // core traffic runs on through every ring reset
    traffic_on = 1'b1;
    fork
      core_traffic();
    join_none

    ring_reset_sweep();
    counts = '{32'd0, 32'd0, 32'd0};
    expect_write(dut_hop, REG_SCRATCH, 32'd0, 1);
    expect_write(node_hop, REG_SCRATCH, 32'd0, 1);
    register_values(dut_hop, 10'(ADMIT_RESET), 32'd0);
    register_values(node_hop, 10'(ADMIT_RESET), 32'd0);
    register_walk(node_hop, counts);
    expect_read(dut_hop, REG_ID, ID_VALUE);
    expect_write(dut_hop, REG_SCRATCH, 32'h3c3c_5a5a, 1);
    expect_read(dut_hop, REG_SCRATCH, 32'h3c3c_5a5a);
    expect_write(dut_hop, REG_ADMIT, 32'h0000_0040, 1);
    expect_read(dut_hop, REG_ADMIT, 32'h0000_0040);
    expect_write(dut_hop, REG_ADMIT, ADMIT_RESET, 1);
    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
    expect_read(dut_hop, REG_DROPS, 32'd0);
    expect_read(dut_hop, REG_ERRORS, 32'd0);
    traffic_on = 1'b0;
    ticks(2);
    core_drain();
    expect_read(dut_hop, REG_BLOCKS, words_seen);
    if (words_seen < 20)
      fail("too little core traffic during the ring resets");
  endtask

  // register traffic beside the core traffic of a stream run
  logic background_on;
  logic background_done;

  task automatic ring_background();
    logic [31:0] scratch;
    logic [31:0] value;
    int          response;
    int          words_before;

    scratch = 32'd0;
    while (background_on) begin
      case ($urandom % 5)
        0: begin
          scratch = $urandom;
          expect_write(0, REG_SCRATCH, scratch, 1);
        end
        1: expect_read(0, REG_SCRATCH, scratch);
        2: expect_read(1, REG_ID, ID_VALUE);
        3: begin
          words_before = words_seen;
          ring_access(0, REG_BLOCKS, 1'b0, 32'd0, response, value);
          if (response != 1 || value < words_before || value > words_seen)
            fail($sformatf("BLOCK_COUNT read %0d between %0d and %0d sign words", value, words_before, words_seen));
        end
        default: expect_pass(48'h0102_0304_0507, 48'h0102_0304_0505);
      endcase
    end
    background_done = 1'b1;
  endtask

  // ERROR_COUNT carried past bit 17 by illegal neighbor writes, read while it counts
  task automatic counter_test();
    longint      taken;
    logic [31:0] value;
    int          response;
    int          reads;

    ring_order = 1'b0;
    dut_hop    = 0;
    node_hop   = 1;
    reads      = 0;
    flood_on   = 1'b1;
    while (flood_taken < (1 << 17) + 3000) begin
      taken = flood_taken;
      ring_access(dut_hop, REG_ERRORS, 1'b0, 32'd0, response, value);
      if (response != 1 || value + 3 < taken || value > flood_taken)
        fail($sformatf("ERROR_COUNT read %0d with %0d to %0d illegal neighbor writes taken", value, taken, flood_taken));
      reads++;
    end
    flood_on = 1'b0;
    ticks(10);
    $display("counters: %0d illegal neighbor writes, %0d reads on the way", flood_taken, reads);
    expect_read(dut_hop, REG_ERRORS, 32'(flood_taken));
    expect_read(dut_hop, REG_BLOCKS, 32'd0);
    expect_read(dut_hop, REG_DROPS, 32'd0);
    core_reset(10);
    expect_read(dut_hop, REG_ERRORS, 32'd0);
  endtask

  // ERROR_COUNT and DROP_COUNT for each order of pairing, drop and early end (interface
  // description, Coefficient beats and Matching the two streams). error_order holds five 16x16
  // blocks whose coefficients lie in their first 2 to 6 rows, each followed by an 8x8 block
  // whose tag is one later. The 8x8 block's first beat cuts the 16x16 block after those rows.
  // The 16x16 block carries a legal or an illegal component and is paired, or dropped when
  // only the 8x8 block's prediction beat is offered. The prediction beats come d cycles after
  // the 16x16 block's first coefficient beat is taken, or, for d = -1, once the 8x8 block's
  // first coefficient beat is taken. A paired block adds one for its early end and one more
  // for an illegal header; a dropped one adds one to DROP_COUNT and nothing to ERROR_COUNT.
  task automatic error_order_test();
    int          last_delay;
    int          cut_blk;
    int          next_blk;
    int          rows;
    int          first;
    int          misses;
    int          orders;
    int          waited;
    int          response;
    int          want_drops;
    logic        illegal;
    logic        dropped;
    logic [31:0] errors;
    logic [31:0] drops;
    logic [31:0] value;
    string       label;

    ring_order     = 1'b0;
    dut_hop        = 0;
    node_hop       = 1;
    stall_pct      = 0;
    sign_stall_pct = 0;
    table_case("error_order");
    if (tab_count != 10)
      fail("error_order: the case needs five pairs of blocks");
    last_delay = 16;
    misses = 0;
    orders = 0;
    ring_access(dut_hop, REG_ERRORS, 1'b0, 32'd0, response, errors);
    ring_access(dut_hop, REG_DROPS, 1'b0, 32'd0, response, drops);
    for (int kind = 0; kind < 4; kind++) begin
      illegal = kind[0];
      dropped = kind[1];
      label   = {illegal ? "illegal" : "legal", dropped ? " dropped" : " paired"};
      for (int p = 0; p < 5; p++) begin
        cut_blk   = 2 * p;
        next_blk = cut_blk + 1;
        rows  = p + 2;
        if (tab_hdr[next_blk][3:0] != 4'(tab_hdr[cut_blk][3:0] + 4'd1) || tab_hdr[cut_blk][8:7] != 2'd2 || tab_hdr[cut_blk][10:9] != 2'd2)
          fail($sformatf("error_order: blocks %0d and %0d are not a 16x16 block and the next tag", cut_blk, next_blk));
        for (int delay = -1; delay <= last_delay; delay++) begin
          first = coef_tail;
          push_coef(cut_blk, 0, rows, illegal ? 32'h0000_0060 & ~tab_hdr[cut_blk] : 32'd0);
          push_coef(next_blk, 0, tab_beats[next_blk], '0);
          if (!dropped)
            push_word(tab_word[cut_blk], 1'b1);
          push_word(tab_word[next_blk], 1'b1);
          if (delay < 0) begin
            wait_coef_taken(first + rows);
          end else begin
            wait_coef_taken(first);
            ticks(delay);
          end
          if (!dropped)
            push_pred(cut_blk, 0, tab_pbeats[cut_blk]);
          push_pred(next_blk, 0, tab_pbeats[next_blk]);
          // core_drain would judge the first word by the last one, long before
          waited = 0;
          while (!(core_idle() && exp_head == exp_tail)) begin
            tick();
            waited++;
            if (waited > 5000)
              fail($sformatf("error_order: sign word %0d of %0d (%08h) never came", exp_head, exp_tail, exp_word[exp_head]));
          end
          ticks(20);
          ring_access(dut_hop, REG_ERRORS, 1'b0, 32'd0, response, value);
          if (response != 1)
            fail($sformatf("error_order: ERROR_COUNT read gave response %0d", response));
          if (value - errors != (dropped ? 32'd0 : 32'd1 + 32'(illegal))) begin
            $display("error_order: %s 16x16 block cut after %0d rows, prediction at d = %0d: ERROR_COUNT +%0d, expected +%0d",
                     label, rows, delay, value - errors,
                     dropped ? 0 : 1 + illegal);
            misses++;
          end
          errors = value;
          orders++;
        end
        want_drops = dropped ? last_delay + 2 : 0;
        ring_access(dut_hop, REG_DROPS, 1'b0, 32'd0, response, value);
        if (response != 1 || value - drops != 32'(want_drops)) begin
          $display("error_order: %s 16x16 block cut after %0d rows: DROP_COUNT +%0d over %0d orders, expected +%0d",
                   label, rows, value - drops, last_delay + 2,
                   want_drops);
          misses++;
        end
        drops = value;
      end
    end
    $display("error_order: %0d orders, %0d counts off", orders, misses);
    if (misses != 0)
      fail($sformatf("error_order: %0d counts differ from the interface description", misses));
  endtask

  // parts of a test, chosen by +part
  string part;

  function automatic logic in_part(input string name);
    return part == "" || part == name;
  endfunction

  function automatic string shape_of(input int b);
    return $sformatf("%0dx%0d", 4 << tab_hdr[b][8:7], 4 << tab_hdr[b][10:9]);
  endfunction

  // the neighbor writes of a table case, which table_case leaves out
  task automatic push_case_neighbors();
    for (int i = 0; i < DEPTH && rec[i][299:296] != 4'd0; i++)
      if (rec[i][299:296] == 4'd3) begin
        nbr_rec[nbr_tail]   = i;
        nbr_mod[nbr_tail]   = '0;
        nbr_epoch[nbr_tail] = 0;
        nbr_pair[nbr_tail]  = 1'b0;
        nbr_tail++;
      end
  endtask

  // one west stream of a block taken whole before the other is offered
  task automatic lead_block(input int b, input logic pred_first, input string label);
    int coef_start;
    int pred_start;
    int waited;

    coef_start = coef_tail;
    pred_start = pred_tail;
    push_word(tab_word[b], 1'b1);
    for (int stream = 0; stream < 2; stream++) begin
      if (pred_first == (stream == 0))
        push_pred(b, 0, tab_pbeats[b]);
      else
        push_coef(b, 0, tab_beats[b], '0);
      waited = 0;
      while (coef_head < coef_tail || pred_head < pred_tail) begin
        tick();
        waited++;
        if (waited > 2000)
          fail($sformatf("%s: block %0d (%s, tag %0d) took %0d of %0d coefficient beats and %0d of %0d prediction beats, then nothing for 2000 cycles",
                         label, b, shape_of(b), tab_hdr[b][3:0], coef_head - coef_start, tab_beats[b],
                         pred_head - pred_start, tab_pbeats[b]));
      end
    end
  endtask

  task automatic west_lead_test();
    int count;

    table_case("lead");
    push_case_neighbors();
    core_drain();

    // idle engine before every block
    count = 0;
    if (in_part("A"))
      for (int b = 0; b < tab_count; b++)
        if (tab_pbeats[b] >= 3) begin
          lead_block(b, 1'b1, "west lead, prediction first");
          core_drain();
          count++;
        end
    if (in_part("B"))
      for (int b = 0; b < tab_count; b++)
        if (tab_beats[b] > 2) begin
          lead_block(b, 1'b0, "west lead, coefficients first");
          core_drain();
          count++;
        end

    // blocks back to back, the leading stream one block ahead
    if (in_part("A")) begin
      for (int b = 0; b < tab_count; b++)
        lead_block(b, 1'b1, "west lead, prediction first, back to back");
      core_drain();
    end
    if (in_part("B")) begin
      for (int b = 0; b < tab_count; b++)
        lead_block(b, 1'b0, "west lead, coefficients first, back to back");
      core_drain();
    end
    if (count == 0)
      fail("west lead: no block was sent");
    $display("west lead: %0d blocks from an idle engine, %0d blocks in all", count, words_seen);
  endtask

  // prediction beats offered at once, coefficient beat i no earlier than pace*i cycles later (pace 0 draws each gap)
  task automatic paced_block(input int b, input int pace, input logic pred_ahead);
    int     block;
    int     pred_start;
    int     ahead;
    int     waited;
    longint at;

    block = block_count;
    blk_tag[block]       = tab_hdr[b][3:0];
    blk_lw[block]        = tab_hdr[b][8:7];
    blk_lh[block]        = tab_hdr[b][10:9];
    blk_segment[block]   = -1;
    blk_last_coef[block] = -1;
    blk_sign[block]      = -1;
    block_count++;
    push_word(tab_word[b], 1'b1);
    exp_block[exp_tail - 1] = block;

    pred_start = pred_tail;
    push_pred(b, 0, tab_pbeats[b]);
    at = cycle;
    for (int i = 0; i < tab_beats[b]; i++) begin
      ahead = pred_start + (i < tab_pbeats[b] ? i : tab_pbeats[b] - 1);
      waited = 0;
      while (cycle < at || (pred_ahead && pred_head <= ahead)) begin
        tick();
        waited++;
        if (waited > 5000)
          fail($sformatf("latency: block %0d (%s) hung before coefficient beat %0d", b, shape_of(b), i));
      end
      push_coef(b, i, i + 1, '0);
      coef_block[coef_tail - 1] = block;
      at += pace > 0 ? pace : 1 + $urandom % 4;
    end
  endtask

  task automatic latency_part(input int first, input string label, inout longint worst, inout string worst_label);
    longint latency;
    longint most;
    int     checked;

    most    = 0;
    checked = 0;
    for (int b = first; b < block_count; b++)
      if (blk_lw[b] == 1 && blk_lh[b] == 1) begin
        if (blk_sign[b] < 0 || blk_last_coef[b] < 0)
          fail($sformatf("latency, %s: 8x8 block %0d has no sign word", label, b));
        latency = blk_sign[b] - blk_last_coef[b];
        if (latency > most)
          most = latency;
        checked++;
      end
    if (checked == 0)
      fail({"latency, ", label, ": no 8x8 block"});
    $display("latency, %s: %0d 8x8 blocks, at most %0d cycles", label, checked, most);
    if (most > worst) begin
      worst       = most;
      worst_label = label;
    end
  endtask

  task automatic latency_paced_test();
    longint worst;
    string  worst_label;
    int     first;

    worst       = 0;
    worst_label = "";
    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
    table_case("paced");
    if (tab_count != 19)
      fail("latency: the paced case does not hold 19 blocks");
    push_case_neighbors();
    core_drain();

    // a 32x32 block paced at one beat every one to four cycles, then two 8x8 blocks at full rate
    if (in_part("A"))
      for (int pace = 1; pace <= 4; pace++) begin
        first = block_count;
        for (int b = 3 * pace - 3; b < 3 * pace; b++)
          paced_block(b, b == 3 * pace - 3 ? pace : 1, 1'b0);
        core_drain();
        latency_part(first, $sformatf("32x32 block at one beat every %0d cycles", pace), worst, worst_label);
      end

    // seven shapes ending in an 8x8 block, with and without each prediction beat taken ahead of its coefficient beat
    if (in_part("B"))
      for (int ahead = 1; ahead >= 0; ahead--) begin
        first = block_count;
        for (int b = 12; b < 19; b++)
          paced_block(b, 1, 1'(ahead));
        core_drain();
        latency_part(first, ahead ? "mixed shapes, prediction beats ahead" : "mixed shapes, streams apart",
                     worst, worst_label);
      end

    if (in_part("mixed")) begin
      table_case("mixed");
      push_case_neighbors();
      core_drain();
      first = block_count;
      for (int b = 0; b < tab_count; b++)
        paced_block(b, $urandom % 5, 1'b1);
      core_drain();
      latency_part(first, "random shapes and paces", worst, worst_label);
    end

    $display("FIGURE sign_latency_cycles %0d", worst);
    if (worst > 144)
      fail($sformatf("8x8 sign latency %0d cycles is over 144 (%s)", worst, worst_label));
  endtask

  // a 32x32 block, then a 32x8 and a 16x4 block paired and waiting while the 32x32 block walks, then an
  // 8x8 block. Across these limits the 16x4 block starts behind the waiting 32x8 block, and the 8x8 block
  // must wait for part of the 32x8 block's walk, which begins with the 8x8 block at the port.
  task automatic admission_test();
    longint most;
    string  label;
    int     first;

    table_case("admission");
    if (tab_count != 4)
      fail("admission: the case does not hold 4 blocks");
    push_case_neighbors();
    core_drain();

    for (int limit = 110; limit <= 150; limit += 10) begin
      expect_write(dut_hop, REG_ADMIT, limit, 1);
      first = block_count;
      for (int b = 0; b < tab_count; b++)
        paced_block(b, 1, 1'b1);
      core_drain();
      most = 0;
      latency_part(first, $sformatf("ADMIT_LIMIT %0d", limit), most, label);
      if (most > 95 + limit)
        fail($sformatf("8x8 sign latency %0d cycles is over %0d at ADMIT_LIMIT %0d", most, 95 + limit, limit));
    end
    expect_write(dut_hop, REG_ADMIT, ADMIT_RESET, 1);
    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
  endtask

  // ring_rst_n over two ring_clk edges, and a SCRATCH write offered from its rise
  task automatic ring_edge_case(input int fall_ps, input int rise_ps, input logic [31:0] value);
    logic [47:0] seen;
    int          mark;
    int          waited;

    ring_drain();
    if (tx_valid || rx_count != rx_taken)
      fail("reset edges: the ring is busy before the reset");
    edge_note = $sformatf("reset edges A: ring_rst_n fell %0d ps before E1 and rose %0d ps after E2", fall_ps, rise_ps);
    @(posedge ring_clk);
    #(5.0 - fall_ps / 1000.0);
    ring_fall_edges = 0;
    ring_pin_was    = 1'b0;
    ring_edge_watch = 1'b1;
    ring_rst_n      = 1'b0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(rise_ps / 1000.0);
    ring_rst_n = 1'b1;

    // the hop byte goes on the port at once, as the master would at an edge
    mark = tx_tail;
    send_frame(make_frame(dut_hop, REG_SCRATCH, 1'b1, value));
    tx_data  = tx_byte[mark % BYTES];
    tx_first = 1'b1;
    tx_valid = 1'b1;

    waited = 0;
    while (rx_count <= rx_taken) begin
      ring_tick();
      waited++;
      if (waited > 400)
        fail($sformatf("%s: the SCRATCH write offered from the rise was not answered (%0d of 6 bytes taken)",
                       edge_note, tx_head - mark));
    end
    ring_edge_watch = 1'b0;
    seen = rx_frame[rx_taken % FRAMES];
    rx_taken++;
    if (seen[7:0] != 8'hff || seen[14:13] != 2'd1 || seen[47:16] != value)
      fail($sformatf("%s: the SCRATCH write came back as %012h", edge_note, seen));
    expect_read(dut_hop, REG_SCRATCH, value);
  endtask

  // rst_n over two clk edges, and an 8x8 block without available neighbors offered from its rise
  task automatic core_edge_case(input int fall_ps, input int rise_ps, input int b);
    logic [299:0] record;
    int           coef_start;
    int           pred_start;
    int           waited;

    core_drain();
    edge_note = $sformatf("reset edges B: rst_n fell %0d ps before E1 and rose %0d ps after E2", fall_ps, rise_ps);
    @(posedge clk);
    #(period_ns - fall_ps / 1000.0);
    core_fall_edges = 0;
    core_pin_was    = 1'b0;
    core_edge_watch = 1'b1;
    rst_n           = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #(rise_ps / 1000.0);
    rst_n = 1'b1;

    // both first beats go on the ports at once, as the producer would at an edge
    coef_start = coef_tail;
    pred_start = pred_tail;
    push_coef(b, 0, tab_beats[b], '0);
    push_pred(b, 0, tab_pbeats[b]);
    push_word(tab_word[b], 1'b1);
    record     = rec[coef_rec[coef_start]];
    coef_hdr   = record[31:0];
    coef_data  = record[287:32];
    coef_valid = 1'b1;
    record     = rec[pred_rec[pred_start]];
    pred_data  = record[159:0];
    pred_tag   = record[163:160];
    pred_first = record[164];
    pred_valid = 1'b1;

    waited = 0;
    while (exp_head < exp_tail) begin
      tick();
      waited++;
      if (waited > 2000)
        fail($sformatf("%s: the %s block offered from the rise gave no sign word (%0d of %0d coefficient beats and %0d of %0d prediction beats taken)",
                       edge_note, shape_of(b), coef_head - coef_start, tab_beats[b], pred_head - pred_start, tab_pbeats[b]));
    end
    core_edge_watch = 1'b0;
  endtask

  // rst_n over several edges with blocks in flight, then a block that must come through
  task automatic core_long_case(input int phase_ps, input int hold, input int b);
    int coef_start;

    core_drain();
    stall_pct      = 10;
    sign_stall_pct = 60;
    coef_start = coef_tail;
    push_block(b, 1'b0);
    push_block(b + 1, 1'b0);
    wait_coef_taken(coef_start + hold % 6);
    edge_note = $sformatf("reset edges C: rst_n fell %0d ps after E0 and was held %0d cycles", phase_ps, hold);
    @(posedge clk);
    #(phase_ps / 1000.0);
    core_fall_edges = 0;
    core_pin_was    = 1'b0;
    core_edge_watch = 1'b1;
    rst_n           = 1'b0;
    ticks(hold);
    flush_core();
    stall_pct      = 0;
    sign_stall_pct = 0;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ticks(4);
    core_edge_watch = 1'b0;
    push_block(b + 2, 1'b1);
    core_drain();
  endtask

  // ring_rst_n over several ring_clk edges, idle or inside a frame, then a write that must come through
  task automatic ring_long_case(input int phase_ps, input int hold, input int mode, input logic [31:0] value);
    logic [47:0] seen;

    ring_drain();
    if (mode == 1) begin
      send_frame(make_frame(dut_hop, REG_SCRATCH, 1'b1, ~value));
      wait_din(din_frames + 1, 2 + hold % 4);
    end else if (mode == 2) begin
      send_frame(make_frame(dut_hop, REG_SCRATCH, 1'b1, ~value));
      wait_dout(dout_frames + 1, 1 + hold % 5);
    end
    edge_note = $sformatf("reset edges C: ring_rst_n fell %0d ps after E0 and was held %0d ring cycles", phase_ps, hold);
    @(posedge ring_clk);
    #(phase_ps / 1000.0);
    ring_fall_edges = 0;
    ring_pin_was    = 1'b0;
    ring_edge_watch = 1'b1;
    ring_rst_n      = 1'b0;
    ring_ticks(hold);
    #0.9;
    ring_rst_n = 1'b1;
    ring_ticks(6);
    ring_edge_watch = 1'b0;
    ring_drain();

    // a frame cut by the reset is lost, or answered once
    if (rx_count > rx_taken + 1)
      fail({edge_note, ": a ring frame came back twice"});
    if (rx_count == rx_taken + 1)
      wait_frame(seen);
    expect_write(dut_hop, REG_SCRATCH, value, 1);
    expect_read(dut_hop, REG_SCRATCH, value);
  endtask

  task automatic reset_edges_test();
    int ring_falls [5] = '{20, 250, 500, 750, 1000};
    int ring_rises [5] = '{20, 600, 1200, 1800, 2400};
    int core_falls [4] = '{20, 100, 200, 300};
    int core_rises [4] = '{20, 150, 300, 450};

    table_case("reset_ring");
    for (int b = 1; b < 32; b += 2)
      if (tab_hdr[b][8:7] != 2'd1 || tab_hdr[b][10:9] != 2'd1 || tab_hdr[b][31:30] != 2'd0)
        fail("reset edges: the odd blocks of the reset_ring case are not 8x8 blocks without neighbors");

    if (in_part("A"))
      for (int i = 0; i < 25; i++)
        ring_edge_case(ring_falls[i % 5], ring_rises[i / 5], 32'h5ca1_0000 + i);
    if (in_part("B"))
      for (int i = 0; i < 16; i++)
        core_edge_case(core_falls[i % 4], core_rises[i / 4], 2 * i + 1);
    if (in_part("C")) begin
      for (int i = 0; i < 10; i++)
        core_long_case(50 + 100 * i, 4 + i % 5, 3 * i);
      for (int i = 0; i < 10; i++)
        ring_long_case(250 + 500 * i, 4 + i % 4, i % 3, 32'h10c0_0000 + i);
    end
    stall_pct      = 0;
    sign_stall_pct = 0;
  endtask

  // stimulus
  string tests;
  int    from;

  initial begin
    failed          = 1'b0;
    cycle           = 0;
    watchdog        = 400000;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    node_rst_n      = 1'b0;
    coef_valid      = 1'b0;
    pred_valid      = 1'b0;
    nbr_valid       = 1'b0;
    coef_hdr        = '0;
    coef_data       = '0;
    pred_first      = 1'b0;
    pred_tag        = '0;
    pred_data       = '0;
    nbr_data        = '0;
    sign_ready      = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    tx_valid        = 1'b0;
    tx_first        = 1'b0;
    tx_data         = '0;
    rx_ready        = 1'b0;
    node_stall      = 1'b0;
    ring_order      = 1'b0;
    core_on         = 1'b0;
    ring_on         = 1'b0;
    background_on   = 1'b0;
    background_done = 1'b0;
    traffic_on      = 1'b0;
    flood_on        = 1'b0;
    nbr_flood       = 1'b0;
    flood_taken     = 0;
    last_activity   = 0;
    stall_pct       = 0;
    sign_stall_pct  = 0;
    ring_stall_pct  = 0;
    coef_head       = 0;
    coef_tail       = 0;
    pred_head       = 0;
    pred_tail       = 0;
    nbr_head        = 0;
    nbr_tail        = 0;
    exp_head        = 0;
    exp_tail        = 0;
    words_seen      = 0;
    last_word_cycle = 0;
    core_flush      = 1'b0;
    coef_flush_to   = 0;
    pred_flush_to   = 0;
    nbr_flush_to    = 0;
    exp_flush_to    = 0;
    bar_count       = 0;
    open_epoch      = 0;
    seg_count       = 0;
    block_count     = 0;
    tab_count       = 0;
    core_low_edges  = 0;
    core_high_edges = 0;
    ring_low_edges  = 0;
    ring_high_edges = 0;
    tx_head         = 0;
    tx_tail         = 0;
    tx_stop         = BYTES * 1024;
    rx_count        = 0;
    rx_taken        = 0;
    rx_buf          = '0;
    rx_bytes        = 0;
    rx_open         = 1'b0;
    rx_cut          = 0;
    rx_stray        = 0;
    din_buf         = '0;
    din_bytes       = 0;
    din_open        = 1'b0;
    din_frames      = 0;
    din_done_cycle  = 0;
    dexp_head       = 0;
    dexp_tail       = 0;
    dout_buf        = '0;
    dout_bytes      = 0;
    dout_open       = 1'b0;
    dout_frames     = 0;
    dout_cmd_cycle  = 0;
    dut_hop         = 0;
    node_hop        = 1;
    access_cycles   = 0;
    core_edge_watch = 1'b0;
    core_fall_edges = 0;
    core_pin_was    = 1'b1;
    ring_edge_watch = 1'b0;
    ring_fall_edges = 0;
    ring_pin_was    = 1'b1;
    edge_note       = "";
    for (int i = 0; i < QUEUE; i++) begin
      pred_pair[i] = 1'b0;
      nbr_pair[i]  = 1'b0;
    end

    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if (!$value$plusargs("part=%s", part))
      part = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // both resets from the start
    ticks(12);
    node_rst_n = 1'b1;
    ring_ticks(1);
    #0.7;
    ring_rst_n = 1'b1;
    ring_ticks(4);
    tick();
    rst_n = 1'b1;
    ticks(6);
    core_on = 1'b1;
    ring_on = 1'b1;

    // a run may chain tests, separated by commas
    from = 0;
    for (int at = 0; at <= tests.len(); at++) begin
      if (at < tests.len() && tests[at] != ",")
        continue;
      test = tests.substr(from, at - 1);
      from = at + 1;
      case (test)
        "workload": begin
          watchdog = 120000;
          queue_case("workload", 1'b1);
          core_drain();
          workload_figures();
        end
        "stalls": begin
          watchdog = 200000;
          stall_pct      = 30;
          sign_stall_pct = 30;
          ring_stall_pct = 30;
          background_on  = 1'b1;
          fork
            ring_background();
          join_none
          queue_case("random", 1'b0);
          core_drain();
          background_on = 1'b0;
          wait (background_done);
          ring_drain();
          ring_ticks(200);
          ring_quiet(10);
        end
        "shapes": begin
          watchdog = 150000;
          stall_pct      = 10;
          sign_stall_pct = 10;
          run_case("shapes");
          run_case("edges");
        end
        "review": begin
          watchdog = 150000;
          run_case("r3_ctu");
          run_case("r7_few");
          run_case("r9_extreme");
          run_case("ties");
          run_case("visibility");
        end
        "margins": begin
          watchdog = 100000;
          run_case("margins");
          run_case("lines");
        end
        "counters": begin
          watchdog = 200000;
          counter_test();
        end
        "error_order": begin
          watchdog = cycle + 400000;
          error_order_test();
        end
        "latency": begin
          watchdog = 60000;
          queue_case("latency", 1'b1);
          core_drain();
          latency_check();
        end
        "reset_core": begin
          watchdog = 100000;
          reset_core_test();
          core_reset(8);
          expect_read(0, REG_BLOCKS, 32'd0);
        end
        "reset_ring": begin
          watchdog = 200000;
          reset_ring_test();
        end
        "ring": begin
          watchdog = 200000;
          ring_test();
        end
        "west_lead": begin
          watchdog = cycle + 60000;
          west_lead_test();
        end
        "latency_paced": begin
          watchdog = cycle + 100000;
          latency_paced_test();
        end
        "reset_edges": begin
          watchdog = cycle + 100000;
          reset_edges_test();
        end
        "admission": begin
          watchdog = cycle + 100000;
          admission_test();
        end
        default: fail({"unknown test ", test});
      endcase
    end

    if (rx_count != rx_taken)
      fail($sformatf("%0d ring frames came back unasked", rx_count - rx_taken));
    if (rx_cut != 0 || rx_stray != 0)
      fail($sformatf("the ring master received %0d cut frames and %0d stray bytes", rx_cut, rx_stray));
    $display("%0d sign words checked, %0d ring frames, %0d cycles", words_seen, rx_taken, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
