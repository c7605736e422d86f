--- a/tb/hvar_fru_tb.sv
+++ b/tb/hvar_fru_tb.sv
@@ -227,6 +227,21 @@
   longint ring_cycle;
   longint ring_header_at;
 
+  // Planned ring words, one slot a ring cycle: a word, or a gap whose data
+  // lines still carry a word, with the word that the sent one is expected to
+  // leave as 3 ring cycles later
+  typedef struct {
+    bit valid;
+    logic [15:0] word;
+    logic [15:0] leaves_as;
+  } ring_slot_t;
+
+  ring_slot_t ring_plan[$];
+  ring_slot_t ring_script[$];
+  ring_word_t ring_sent[$];
+  // ring_in_valid at the last three rising edges, the oldest in bit 2
+  logic [2:0] ring_in_history;
+
   // Destinations the runs use: one for each policy code, then slow path
   // only, and one in the upper half of the table (the second policy RAM)
   localparam int DEST_SLOW_ONLY = 8;
@@ -1046,6 +1061,116 @@
       note($sformatf("ring reset of %0d cycles released", cycles));
     endtask
 
+    // ------------------------------------------------------------------
+    // Planned ring words
+    // ------------------------------------------------------------------
+    // Plan a word for the next ring cycle, and the word that it is expected
+    // to leave as
+    function automatic void plan_word(input logic [15:0] word, input logic [15:0] leaves_as);
+      ring_plan.push_back('{1'b1, word, leaves_as});
+    endfunction
+
+    // Words that leave unchanged: frames for other nodes, cut frames, and
+    // words that the node passes while it waits for a gap
+    function automatic void plan_pass(input logic [15:0] words[$]);
+      foreach (words[i])
+        plan_word(words[i], words[i]);
+    endfunction
+
+    // Ring cycles without a valid word, whose data lines carry a write
+    // header for this node all the same
+    function automatic void plan_gap(input int cycles = 1);
+      repeat (cycles)
+        ring_plan.push_back('{1'b0, {RING_WRITE, 4'h0, RING_NODE}, 16'h0000});
+    endfunction
+
+    // A whole frame for this node, answered in place: a write leaves with
+    // its address and data, a read with the register's value as its data
+    function automatic void plan_answered(input logic [3:0] opcode, input logic [15:0] address, input logic [15:0] data,
+                                          input logic [15:0] value = 16'h0000);
+      plan_word({opcode, 4'h0, RING_NODE}, {opcode | 4'b1000, 4'h0, RING_NODE});
+      plan_word(address, address);
+      plan_word(data, (opcode == RING_READ) ? value : data);
+    endfunction
+
+    // Send the planned words, slot k in ring cycle s + k, with a ring reset
+    // of reset_cycles whose ring_rst_n falls in ring cycle s + reset_slot if
+    // reset_slot is above 0, and check every word that leaves. Each sent
+    // word leaves exactly 3 ring cycles after it was sent, as planned, and
+    // no other word leaves. The words sent in ring cycles s + reset_slot to
+    // s + reset_slot + reset_cycles + 1 are lost: the node is in reset at
+    // edges 3 to reset_cycles + 2, and slot reset_slot + reset_cycles + 2 is
+    // sent in ring cycle 0 (ring_reset_pulse).
+    task automatic ring_play(input string label, input int reset_slot = -1, input int reset_cycles = 1);
+      ring_slot_t plan[$];
+      logic [15:0] expected[longint];
+      logic [15:0] left[longint];
+      longint start;
+      int sent;
+
+      plan = ring_plan;
+      ring_plan.delete();
+      while (ring_requests.size() != 0 || ring_script.size() != 0)
+        @(negedge ring_clk);
+      repeat (4)
+        @(posedge ring_clk);
+      #(RING_PERIOD_NS / 4.0);
+      start = ring_cycle;
+      ring_words.delete();
+      ring_sent.delete();
+      ring_script = plan;
+      if (reset_slot > 0) begin
+        while (ring_cycle < start + reset_slot - 1) begin
+          @(posedge ring_clk);
+          #(RING_PERIOD_NS / 4.0);
+        end
+        ring_reset_pulse(reset_cycles);
+      end
+      while (ring_cycle < start + plan.size() + 4) begin
+        @(posedge ring_clk);
+        #(RING_PERIOD_NS / 4.0);
+      end
+
+      sent = 0;
+      foreach (plan[k])
+        if (plan[k].valid) begin
+          if (sent >= ring_sent.size() || ring_sent[sent].at != start + k)
+            fail($sformatf("%s: bench did not send slot %0d in its ring cycle", label, k));
+          sent++;
+          if (reset_slot <= 0 || k < reset_slot || k > reset_slot + reset_cycles + 1)
+            expected[start + k + 3] = plan[k].leaves_as;
+        end
+      foreach (ring_words[i])
+        left[ring_words[i].at] = ring_words[i].word;
+      foreach (expected[at])
+        if (!left.exists(at))
+          fail($sformatf("%s: the word of slot %0d does not leave, expected %h", label, at - start - 3, expected[at]));
+        else if (left[at] !== expected[at])
+          fail($sformatf("%s: the word of slot %0d leaves as %h, expected %h", label, at - start - 3, left[at],
+                         expected[at]));
+      foreach (left[at])
+        if (!expected.exists(at))
+          fail($sformatf("%s: word %h leaves in the ring cycle of slot %0d, expected none", label, left[at],
+                         at - start - 3));
+      note($sformatf("%s: %0d slots, %0d words to leave", label, plan.size(), expected.size()));
+    endtask
+
+    // Read back the registers that cut frames aim at, with the ID and the
+    // policy status
+    task automatic expect_ring_registers(input string what, input logic [15:0] timeout, input logic [15:0] tick_shift,
+                                         input logic [15:0] room_low, input logic [15:0] policy_addr,
+                                         input logic [15:0] policy_data0);
+      ring_expect(REG_ID, 16'hF4A1, {"ID ", what});
+      ring_expect(REG_CONTROL, 16'h0001, {"CONTROL ", what});
+      ring_expect(REG_TIMEOUT, timeout, {"TIMEOUT ", what});
+      ring_expect(REG_TICK_SHIFT, tick_shift, {"TICK_SHIFT ", what});
+      ring_expect(REG_ROOM_LOW, room_low, {"ROOM_LOW ", what});
+      ring_expect(REG_ALERT_MASK, 16'h00FE, {"ALERT_MASK ", what});
+      ring_expect(REG_POLICY_ADDR, policy_addr, {"POLICY_ADDR ", what});
+      ring_expect(REG_POLICY_DATA0, policy_data0, {"POLICY_DATA0 ", what});
+      ring_expect(REG_POLICY_CMD, 16'h0000, {"POLICY_CMD ", what});
+    endtask
+
     // Wait for in_ready after a core reset
     task automatic wait_in_ready(input int limit = 20000);
       int waited;
@@ -2524,9 +2649,174 @@
       while (traffic_running)
         @(posedge clk);
       drain(20000);
+      ring_cut_frames();
       finish_run();
     endtask
 
+    // Frames cut short by a gap or by a ring reset (release 1.1). A header
+    // for this node becomes a reply only when its address and data words
+    // follow it in the next two ring cycles; a cut frame leaves with every
+    // word unchanged and performs nothing. After a ring reset the node takes
+    // a header only after a cycle without a valid word, the first cycle
+    // after the reset counting as one when no word was offered in the
+    // reset's last cycle. Every word that leaves is checked, and the
+    // registers that the cut frames aim at are read back.
+    task automatic ring_cut_frames();
+      logic [15:0] w;
+      logic [15:0] r;
+      logic [15:0] wo;
+      logic [15:0] ro;
+
+      w = {RING_WRITE, 4'h0, RING_NODE};
+      r = {RING_READ, 4'h0, RING_NODE};
+      wo = {RING_WRITE, 4'h0, 8'h5A};
+      ro = {RING_READ, 4'h0, 8'h5A};
+      note("ring reset: cut frames");
+      ring_write(REG_TIMEOUT, 16'h0321);
+      ring_write(REG_TICK_SHIFT, 16'h0007);
+      ring_write(REG_ROOM_LOW, 16'h000C);
+      ring_write(REG_POLICY_ADDR, 16'h0123);
+      ring_write(REG_POLICY_DATA0, 16'hBEEF);
+
+      // Headers alone and headers with their address word, write and read,
+      // for this node and for another
+      plan_pass('{w});
+      plan_gap(1);
+      plan_pass('{r});
+      plan_gap(2);
+      plan_pass('{wo});
+      plan_gap(1);
+      plan_pass('{ro});
+      plan_gap(1);
+      plan_pass('{w, REG_CONTROL});
+      plan_gap(1);
+      plan_pass('{r, REG_TIMEOUT});
+      plan_gap(3);
+      plan_pass('{wo, REG_ROOM_LOW});
+      plan_gap(1);
+      plan_pass('{ro, REG_ALERT_MASK});
+      plan_gap(1);
+      // Cut frames directly before whole frames, one gap apart, whose data
+      // words look like headers for this node
+      plan_pass('{w, REG_TIMEOUT});
+      plan_gap(1);
+      plan_answered(RING_READ, REG_TIMEOUT, w, 16'h0321);
+      plan_pass('{r});
+      plan_gap(1);
+      plan_answered(RING_WRITE, REG_POLICY_DATA0, r);
+      plan_pass('{w});
+      plan_gap(1);
+      plan_pass('{wo, REG_POLICY_CMD, 16'h0001});
+      plan_pass('{r, REG_ID});
+      plan_gap(1);
+      plan_answered(RING_READ, REG_ID, 16'h0000, 16'hF4A1);
+      // Cut frames directly after whole frames, and a header alone after a
+      // cut header and address
+      plan_answered(RING_READ, REG_ROOM_LOW, w, 16'h000C);
+      plan_pass('{w, REG_TICK_SHIFT});
+      plan_gap(1);
+      plan_pass('{w, REG_POLICY_ADDR});
+      plan_gap(1);
+      plan_pass('{w});
+      plan_gap(2);
+      ring_play("cut frames");
+      expect_ring_registers("after cut frames", 16'h0321, 16'h0007, 16'h000C, 16'h0123, 16'h2000);
+
+      // Cut frames while the core is in reset, the ring running
+      note("ring reset: cut frames while the core is in reset");
+      fork
+        core_reset(240);
+      join_none
+      while (rst_n !== 1'b0)
+        @(posedge clk);
+      plan_pass('{w, REG_CONTROL});
+      plan_gap(1);
+      plan_pass('{r});
+      plan_gap(1);
+      plan_pass('{wo, REG_TIMEOUT});
+      plan_gap(1);
+      plan_pass('{ro});
+      plan_gap(1);
+      plan_pass('{w, REG_POLICY_CMD});
+      plan_gap(1);
+      plan_answered(RING_READ, REG_TIMEOUT, 16'h0000, 16'h0321);
+      plan_pass('{r, REG_ROOM_LOW});
+      plan_gap(2);
+      ring_play("cut frames in a core reset");
+      if (rst_n !== 1'b0)
+        fail("bench: the core reset ended before the cut frames had left");
+      while (rst_n !== 1'b1)
+        @(posedge clk);
+      wait_in_ready();
+      expect_ring_registers("after cut frames in a core reset", 16'h0321, 16'h0007, 16'h000C, 16'h0123, 16'h2000);
+
+      // E1: a ring reset that falls and ends in mid-frame under back-to-back
+      // frames. Slot 8, sent in ring cycle 0 after a word in the reset's
+      // last cycle, is a data word that reads as a write header for this
+      // node, and the frames after it hold a header that reads as TIMEOUT's
+      // address and whole requests for this node. All pass unchanged up to
+      // the gap, and the next whole frame is answered. Reset from slot 4
+      // (frame 1's address) for 2 cycles: slots 4 to 7 are lost.
+      note("ring reset: in mid-frame under back-to-back frames");
+      plan_answered(RING_WRITE, REG_TICK_SHIFT, 16'h0005);
+      plan_pass('{ro, REG_TIMEOUT, r});
+      plan_pass('{ro, REG_CONTROL, w});
+      plan_pass('{16'h0002, 16'h0BAD, r});
+      plan_pass('{w, REG_ROOM_LOW, r});
+      plan_pass('{r, REG_ID, w});
+      plan_pass('{wo, REG_ALERT_MASK, w});
+      plan_gap(1);
+      plan_answered(RING_READ, REG_TIMEOUT, 16'h0000, 16'h0100);
+      plan_gap(1);
+      ring_play("E1, write header in ring cycle 0", 4, 2);
+      // The same with a data word that reads as a read header, and a header
+      // that reads as ROOM_LOW's address. Reset from slot 5 (frame 1's data
+      // word) for 1 cycle: slots 5 to 7 are lost.
+      plan_answered(RING_READ, REG_TICK_SHIFT, w, 16'h000A);
+      plan_pass('{wo, REG_TIMEOUT, w});
+      plan_pass('{wo, REG_TICK_SHIFT, r});
+      plan_pass('{16'h0004, 16'h0BAD, w});
+      plan_pass('{r, REG_TIMEOUT, w});
+      plan_pass('{w, REG_ALERT_MASK, r});
+      plan_pass('{ro, REG_CONTROL, r});
+      plan_gap(1);
+      plan_answered(RING_WRITE, REG_ROOM_LOW, 16'h0033);
+      plan_gap(1);
+      ring_play("E1, read header in ring cycle 0", 5, 1);
+      expect_ring_registers("after ring resets in mid-frame", 16'h0100, 16'h000A, 16'h0033, 16'h0000, 16'h0000);
+
+      // E4: a ring reset right after the reply decision clears the address
+      // and data words, and the reply header leaves alone. No word in the
+      // reset's last cycle, so a whole frame in ring cycle 0 is answered.
+      // Reset from slot 1 for 2 cycles: slots 1 to 4 are lost, slot 5 is
+      // ring cycle 0.
+      note("ring reset: right after a reply decision");
+      plan_answered(RING_WRITE, REG_TIMEOUT, 16'h0BEE);
+      plan_gap(2);
+      plan_answered(RING_READ, REG_TIMEOUT, 16'h0000, 16'h0100);
+      plan_gap(1);
+      ring_play("E4 write, then a frame in ring cycle 0", 1, 2);
+      // A read, with words offered in the reset but not in its last cycle.
+      // Reset from slot 1 for 3 cycles: slots 1 to 5 are lost, slot 6 is ring
+      // cycle 0.
+      plan_answered(RING_READ, REG_ID, w, 16'hF4A1);
+      plan_pass('{w, REG_CONTROL});
+      plan_gap(1);
+      plan_answered(RING_READ, REG_CONTROL, 16'h0000, 16'h0001);
+      plan_gap(1);
+      ring_play("E4 read, then a frame in ring cycle 0", 1, 3);
+      // A word in the reset's last cycle and a gap in ring cycle 0: the frame
+      // in ring cycle 1 is answered. Reset from slot 2 for 1 cycle: slots 2
+      // to 4 are lost.
+      plan_pass('{ro, REG_ID, w});
+      plan_pass('{w, REG_ROOM_LOW});
+      plan_gap(1);
+      plan_answered(RING_READ, REG_ROOM_LOW, 16'h0000, 16'h0010);
+      plan_gap(1);
+      ring_play("a gap in ring cycle 0, then a frame", 2, 1);
+      expect_ring_registers("after the cut frames", 16'h0100, 16'h000A, 16'h0010, 16'h0000, 16'h0000);
+    endtask
+
     // ------------------------------------------------------------------
     // Run: configuration and policy writes under traffic
     // ------------------------------------------------------------------
@@ -3682,6 +3972,7 @@
     ring_frame_position = 0;
     ring_cycle = 0;
     ring_header_at = 0;
+    ring_in_history = '0;
   end
 
   // Drive the queued ring words, one a ring cycle
@@ -3698,6 +3989,14 @@
         if (request.header)
           ring_header_at = ring_cycle;
       end
+      else if (ring_script.size() != 0) begin
+        ring_slot_t slot;
+        slot = ring_script.pop_front();
+        ring_in_valid = slot.valid;
+        ring_in_data = slot.word;
+        if (slot.valid)
+          ring_sent.push_back('{slot.word, ring_cycle});
+      end
       else begin
         ring_in_valid = 1'b0;
         ring_in_data = '0;
@@ -3705,21 +4004,29 @@
     end
   end
 
-  always @(posedge ring_clk)
+  always @(posedge ring_clk) begin
     ring_cycle <= ring_cycle + 1;
+    ring_in_history <= {ring_in_history[1:0], ring_in_valid === 1'b1};
+  end
 
+  // Every word that leaves is kept, in a ring reset too, so that a reply
+  // header that a reset leaves alone is seen. A frame leaves with a gap
+  // between its words only when it was sent so: a frame cut short by a gap
+  // on the way in, 3 ring cycles earlier, passes as it came.
   always @(negedge ring_clk) begin
-    if (ring_rst_n !== 1'b1 || ring_reset_settling)
-      ring_frame_position = 0;
-    else if (ring_out_valid === 1'b1) begin
+    if (ring_out_valid === 1'b1) begin
       ring_word_t word;
       word.word = ring_out_data;
       word.at = ring_cycle;
       ring_words.push_back(word);
-      ring_frame_position = (ring_frame_position + 1) % 3;
     end
+    if (ring_rst_n !== 1'b1 || ring_reset_settling)
+      ring_frame_position = 0;
+    else if (ring_out_valid === 1'b1)
+      ring_frame_position = (ring_frame_position + 1) % 3;
     else if (ring_frame_position != 0) begin
-      bench.fail("ring frame leaves with a gap between its words");
+      if (ring_in_history[2])
+        bench.fail("ring frame leaves with a gap between its words");
       ring_frame_position = 0;
     end
   end
