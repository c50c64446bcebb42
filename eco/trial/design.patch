--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -236,19 +236,36 @@
 address  name              access  reset         meaning
 =======  ================  ======  ============  ==================================================
 0        ``ID``            RO      0x5350_4531   engine identifier
-1        ``ADMIT_LIMIT``   RW      40            admission limit in cycles, bits 9:0, upper bits read 0
+1        ``ADMIT_LIMIT``   RW      40            admission limit in cycles, bits 9:0, and drop flag, bit 31
 2        ``BLOCK_COUNT``   RO      0             sign words sent, wraps at 2^32
 3        ``DROP_COUNT``    RO      0             blocks dropped on the west ports, wraps at 2^32
 4        ``ERROR_COUNT``   RO      0             illegal headers on the west and north ports, wraps at 2^32
 5        ``SCRATCH``       RW      0             free for software
-6        ``REVISION``      RO      0x0000_1100   layout release, bits 15:8, and metal revision, bits 7:0
+6        ``REVISION``      RO      0x0000_1101   layout release, bits 15:8, and metal revision, bits 7:0
 7 .. 15  -                 -       -             bad address
 =======  ================  ======  ============  ==================================================
 
+Bits 30:10 of ``ADMIT_LIMIT`` ignore writes and read 0. Bit 31 is a sticky
+drop flag. It is set together with the count of a drop in ``DROP_COUNT``, one
+cycle after the block is dropped, and it is cleared by any write to
+``ADMIT_LIMIT``, whatever the value of bit 31 in that write. A drop counted in
+the cycle of the write leaves the flag set. A core reset clears it. The flag is
+added by a metal-only change and is built from spare cells (one flip-flop and a
+few gates), with the next state
+
+::
+
+   drop_flag' = !rst & (drop_step | drop_flag & !write_limit)
+
+where ``rst`` is the synchronized core reset, ``drop_step`` is the registered
+drop event that steps ``DROP_COUNT``, and ``write_limit`` is high in the core
+cycle that carries out a write to ``ADMIT_LIMIT``.
+
 ``REVISION`` reads 0x11 in bits 15:8 for release 1.1 and 0 in bits 31:16. Its
-metal revision in bits 7:0 is 0 as the layout of release 1.1 is drawn, and
-each metal-only change of that layout steps it. A write to ``REVISION`` ends
-with response 3, as for the other read-only registers.
+metal revision in bits 7:0 was 0 as the layout of release 1.1 was drawn, and
+each metal-only change of that layout steps it. It reads 1 after the change
+that adds the drop flag. A write to ``REVISION`` ends with response 3, as for
+the other read-only registers.
 
 The ring node reaches the registers by a four-phase request and acknowledge. A
 write takes effect once, and a read returns the value at the cycle the core
--- a/model/spe_model.py
+++ b/model/spe_model.py
@@ -621,7 +621,7 @@
 
 # registers: address, name, writable, reset value
 RELEASE = 0x11
-METAL_REVISION = 0x00
+METAL_REVISION = 0x01
 REGISTERS = (
     (0, "ID", False, 0x5350_4531),
     (1, "ADMIT_LIMIT", True, 40),
--- a/rtl/spe_reg_file.sv
+++ b/rtl/spe_reg_file.sv
@@ -110,6 +110,7 @@
   logic [1:0]  error_step;
   logic        write_limit;
   logic        write_scratch;
+  logic        drop_flag;
 
   // the events are counted a cycle late, and the carry out of the low bits
   // selects a precomputed upper half, to keep the event sources off the
@@ -134,6 +135,7 @@
       block_step  <= 1'b0;
       drop_step   <= 1'b0;
       error_step  <= 2'd0;
+      drop_flag   <= 1'b0;
     end else begin
       if (write_limit) begin
         admit_limit <= access_wdata[9:0];
@@ -147,13 +149,18 @@
       block_count <= count_up(block_count, {1'b0, block_step});
       drop_count  <= count_up(drop_count, {1'b0, drop_step});
       error_count <= count_up(error_count, error_step);
+      // a drop counted in the cycle of a write to ADMIT_LIMIT keeps the flag set, so that no drop
+      // goes unseen
+      drop_flag   <= drop_step || (drop_flag && !write_limit);
     end
   end
 
   // metal revision
   logic [7:0] metal_revision;
 
-  spe_metal_revision u_revision (
+  spe_metal_revision #(
+    .VALUE (8'h01)
+  ) u_revision (
     .revision (metal_revision)
   );
 
@@ -164,7 +171,7 @@
   always_comb begin
     case (access_addr)
       4'd0:    read_value = ENGINE_ID;
-      4'd1:    read_value = {22'd0, admit_limit};
+      4'd1:    read_value = {drop_flag, 21'd0, admit_limit};
       4'd2:    read_value = block_count;
       4'd3:    read_value = drop_count;
       4'd4:    read_value = error_count;
--- a/tb/majorca_spe_tb.sv
+++ b/tb/majorca_spe_tb.sv
@@ -18,7 +18,7 @@
   localparam int REG_ERRORS  = 4;
   localparam int REG_SCRATCH = 5;
   localparam int REG_REVISION = 6;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1100;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1101;
 
   // clocks and resets
   real  period_ns;
@@ -586,6 +586,16 @@
   int dut_hop;
   int node_hop;
 
+  // drops that the bench has caused since the last write to ADMIT_LIMIT or core reset
+  int flag_drops;
+
+  always @(negedge rst_n)
+    flag_drops = 0;
+
+  function automatic logic [31:0] admit_value(input int hop, input logic [9:0] limit);
+    return {hop == dut_hop && flag_drops > 0, 21'd0, limit};
+  endfunction
+
   task automatic send_byte(input logic [7:0] value, input logic start);
     tx_byte[tx_tail % BYTES]  = value;
     tx_start[tx_tail % BYTES] = start;
@@ -654,6 +664,8 @@
     ring_access(hop, addr, 1'b1, data, response, value);
     if (response != want)
       fail($sformatf("write of register %0d at hop %0d gave response %0d, expected %0d", addr, hop, response, want));
+    if (hop == dut_hop && addr == REG_ADMIT && response == 1)
+      flag_drops = 0;
     if (value !== data)
       fail($sformatf("write of register %0d at hop %0d changed the data bytes to %08h", addr, hop, value));
   endtask
@@ -1219,6 +1231,7 @@
     push_word(tab_word[5], 1'b1);
     counted_blocks++;
     counted_drops++;
+    flag_drops++;
 
     // with no available position the signs stay zero, so illegal fields leave the word as it is
     push_coef(6, 0, tab_beats[6], 32'h0000_0060 & ~tab_hdr[6]);
@@ -1260,7 +1273,7 @@
   // ring register checks
   task automatic register_values(input int hop, input logic [9:0] admit, input logic [31:0] scratch);
     expect_read(hop, REG_ID, ID_VALUE);
-    expect_read(hop, REG_ADMIT, {22'd0, admit});
+    expect_read(hop, REG_ADMIT, admit_value(hop, admit));
     expect_read(hop, REG_SCRATCH, scratch);
     expect_read(hop, REG_REVISION, REVISION_VALUE);
   endtask
@@ -1268,11 +1281,11 @@
   task automatic register_walk(input int hop, input logic [31:0] counts [3]);
     expect_read(hop, REG_ID, ID_VALUE);
     expect_write(hop, REG_ADMIT, 32'hffff_ffff, 1);
-    expect_read(hop, REG_ADMIT, 32'h0000_03ff);
+    expect_read(hop, REG_ADMIT, admit_value(hop, 10'h3ff));
     expect_write(hop, REG_ADMIT, 32'h8000_0155, 1);
-    expect_read(hop, REG_ADMIT, 32'h0000_0155);
+    expect_read(hop, REG_ADMIT, admit_value(hop, 10'h155));
     expect_write(hop, REG_ADMIT, ADMIT_RESET, 1);
-    expect_read(hop, REG_ADMIT, ADMIT_RESET);
+    expect_read(hop, REG_ADMIT, admit_value(hop, 10'(ADMIT_RESET)));
     expect_write(hop, REG_SCRATCH, 32'ha5c3_1e0f, 1);
     expect_read(hop, REG_SCRATCH, 32'ha5c3_1e0f);
     expect_write(hop, REG_SCRATCH, 32'h5a3c_e1f0, 1);
@@ -1290,7 +1303,7 @@
       expect_response(hop, addr, 1'b1, 3);
     end
     expect_read(hop, REG_SCRATCH, 32'h5a3c_e1f0);
-    expect_read(hop, REG_ADMIT, ADMIT_RESET);
+    expect_read(hop, REG_ADMIT, admit_value(hop, 10'(ADMIT_RESET)));
   endtask
 
   task automatic wait_din(input int frames, input int bytes);
@@ -1394,12 +1407,73 @@
       else
         node_value = value;
       expect_read(hop == dut_hop ? node_hop : dut_hop, REG_SCRATCH, hop == dut_hop ? node_value : dut_value);
-      expect_read(dut_hop, REG_ADMIT, 32'd57);
-      expect_read(node_hop, REG_ADMIT, ADMIT_RESET);
+      expect_read(dut_hop, REG_ADMIT, admit_value(dut_hop, 10'd57));
+      expect_read(node_hop, REG_ADMIT, admit_value(node_hop, 10'(ADMIT_RESET)));
     end
     expect_write(dut_hop, REG_ADMIT, ADMIT_RESET, 1);
   endtask
 
+  // blocks 4 and 5 of the counted traffic beside one register access, with the prediction beats that
+  // make block 4 drop pushed at a clk offset from the last request byte
+  task automatic access_with_drop(input int addr, input logic write, input int offset, output logic [31:0] value);
+    logic [47:0] seen;
+    longint      start;
+
+    ring_drain();
+    push_coef(4, 0, tab_beats[4], '0);
+    push_coef(5, 0, tab_beats[5], '0);
+    ticks(20);
+    send_frame(make_frame(dut_hop, addr, write, ADMIT_RESET));
+    wait_din(din_frames + 1, 6);
+    start = din_done_cycle;
+    while (cycle < start + offset)
+      tick();
+    push_pred(5, 0, tab_pbeats[5]);
+    push_word(tab_word[5], 1'b1);
+    wait_frame(seen);
+    if (seen[7:0] != 8'hff || seen[14:13] != 2'd1)
+      fail($sformatf("an access to register %0d beside a drop came back as %012h", addr, seen));
+    value = seen[47:16];
+    core_drain();
+  endtask
+
+  // a drop at each offset around a write to ADMIT_LIMIT is judged by a read of DROP_COUNT with its drop
+  // at the same offset, because the bench cannot see the core cycle of an access. A drop that the read
+  // does not count yet was counted in or after the cycle of the write and must leave the flag set.
+  task automatic drop_flag_sweep();
+    logic [31:0] drops;
+    logic [31:0] value;
+    logic        late;
+    int          response;
+    int          early_count;
+    int          late_count;
+
+    early_count = 0;
+    late_count  = 0;
+    ring_access(dut_hop, REG_DROPS, 1'b0, 32'd0, response, drops);
+    for (int offset = 0; offset < 24; offset++) begin
+      access_with_drop(REG_DROPS, 1'b0, offset, value);
+      if (value !== drops && value !== drops + 1)
+        fail($sformatf("DROP_COUNT read %0d beside drop %0d", value, drops + 1));
+      late = value === drops;
+      flag_drops++;
+      drops++;
+      if (late)
+        late_count++;
+      else
+        early_count++;
+
+      access_with_drop(REG_ADMIT, 1'b1, offset, value);
+      flag_drops = late ? 1 : 0;
+      drops++;
+      expect_read(dut_hop, REG_ADMIT, admit_value(dut_hop, 10'(ADMIT_RESET)));
+      expect_read(dut_hop, REG_DROPS, drops);
+    end
+    $display("drop flag sweep: %0d offsets with the drop counted before the access, %0d in or after it", early_count, late_count);
+    if (early_count == 0 || late_count == 0)
+      fail("the drop flag sweep did not place drops on both sides of the access");
+  endtask
+
   // time from the last request byte into the engine to the answer's response byte out of it
   longint access_cycles;
 
@@ -1490,7 +1564,7 @@
 
     // reset values and access rules on both nodes
     counts = '{32'd0, 32'd0, 32'd0};
-    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
+    expect_read(dut_hop, REG_ADMIT, admit_value(dut_hop, 10'(ADMIT_RESET)));
     expect_read(dut_hop, REG_SCRATCH, 32'd0);
     register_walk(dut_hop, counts);
     register_walk(node_hop, counts);
@@ -1553,7 +1627,16 @@
     expect_read(dut_hop, REG_BLOCKS, counted_blocks);
     expect_read(dut_hop, REG_DROPS, counted_drops);
     expect_read(dut_hop, REG_ERRORS, counted_errors);
+
+    // drop flag, set by the dropped block, kept over other accesses and cleared by a write of either value
+    expect_read(dut_hop, REG_ADMIT, {1'b1, 21'd0, 10'(ADMIT_RESET)});
+    expect_write(dut_hop, REG_SCRATCH, 32'h0000_5555, 1);
+    expect_read(dut_hop, REG_ADMIT, {1'b1, 21'd0, 10'(ADMIT_RESET)});
+    expect_write(dut_hop, REG_ADMIT, {1'b1, 21'd0, 10'(ADMIT_RESET)}, 1);
+    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
+    expect_read(node_hop, REG_ADMIT, ADMIT_RESET);
     register_walk(dut_hop, counts);
+    drop_flag_sweep();
 
     // a long core reset, answered with response 2, with frames for the other node still passed on
     tick();
@@ -1568,7 +1651,7 @@
     rst_n = 1'b1;
     ring_ticks(8);
     expect_read(dut_hop, REG_SCRATCH, 32'd0);
-    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
+    expect_read(dut_hop, REG_ADMIT, admit_value(dut_hop, 10'(ADMIT_RESET)));
     expect_read(dut_hop, REG_BLOCKS, 32'd0);
     expect_read(node_hop, REG_SCRATCH, 32'h0000_7777);
 
@@ -1636,9 +1719,9 @@
     expect_write(dut_hop, REG_SCRATCH, 32'h3c3c_5a5a, 1);
     expect_read(dut_hop, REG_SCRATCH, 32'h3c3c_5a5a);
     expect_write(dut_hop, REG_ADMIT, 32'h0000_0040, 1);
-    expect_read(dut_hop, REG_ADMIT, 32'h0000_0040);
+    expect_read(dut_hop, REG_ADMIT, admit_value(dut_hop, 10'h040));
     expect_write(dut_hop, REG_ADMIT, ADMIT_RESET, 1);
-    expect_read(dut_hop, REG_ADMIT, ADMIT_RESET);
+    expect_read(dut_hop, REG_ADMIT, admit_value(dut_hop, 10'(ADMIT_RESET)));
     expect_read(dut_hop, REG_DROPS, 32'd0);
     expect_read(dut_hop, REG_ERRORS, 32'd0);
     traffic_on = 1'b0;
--- a/tb/ring_node_model.sv
+++ b/tb/ring_node_model.sv
@@ -13,7 +13,7 @@
 );
 
   localparam logic [31:0] ID_VALUE       = 32'h5350_4531;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1100;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1101;
 
   logic [47:0] frame;
   logic [2:0]  count;
@@ -53,6 +53,7 @@
         else
           data = 32'd0;
       end
+      // this engine takes no blocks in the bench, so its drop flag in bit 31 stays 0
       4'd1: begin
         if (!cmd[4])
           data = {22'd0, admit_limit};
