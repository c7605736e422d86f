--- a/rtl/top/hvar_fru_ring_node.sv
+++ b/rtl/top/hvar_fru_ring_node.sv
@@ -83,9 +83,17 @@
   logic        in_header;
   logic [1:0]  in_position;
   logic        header_match;
+  logic        hunting;
+  logic        reply;
 
+  // Wait for a gap after a ring reset
+  // Position code 3 marks words passed while the node looks for the first
+  // cycle without a valid word, so that the tail of a frame cut by the
+  // reset is never taken as a header.
+  assign hunting = (stage1_position == 2'd3);
   assign in_opcode = ring_in_data[15:12];
-  assign in_position = (stage1_valid && stage1_position != 2'd2) ? stage1_position + 2'd1 : 2'd0;
+  assign in_position = (hunting && ring_in_valid) ? 2'd3
+                     : (stage1_valid && stage1_position != 2'd2) ? stage1_position + 2'd1 : 2'd0;
   assign in_header = ring_in_valid & (in_position == 2'd0);
   assign header_match = (in_opcode == OPCODE_WRITE || in_opcode == OPCODE_READ)
                       && ring_in_data[7:0] == NODE_ID;
@@ -104,12 +112,14 @@
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
       stage1_valid <= 1'b0;
+      stage1_position <= ring_in_valid ? 2'd3 : 2'd0;
       stage2_valid <= 1'b0;
       ring_out_valid <= 1'b0;
       frame_match <= 1'b0;
       frame_write <= 1'b0;
     end else begin
       stage1_valid <= ring_in_valid;
+      stage1_position <= in_position;
       stage2_valid <= stage1_valid;
       ring_out_valid <= stage2_valid;
       if (in_header) begin
@@ -120,17 +130,22 @@
   end
 
   // Answer a matching frame in place
+  // The header becomes a reply only when its address word is in the first
+  // stage and its data word at the input, so a cut frame passes unchanged.
+  assign reply = stage1_valid & (stage1_position == 2'd1) & frame_match & ring_in_valid;
+
   always_ff @(posedge ring_clk) begin
     stage1_data <= ring_in_data;
-    stage1_position <= in_position;
-    if (stage1_valid && stage1_position == 2'd0 && frame_match) begin
-      stage2_data <= {stage1_data[15:12] | 4'b1000, stage1_data[11:0]};
-    end else if (do_read) begin
+    if (do_read) begin
       stage2_data <= read_value;
     end else begin
       stage2_data <= stage1_data;
     end
-    ring_out_data <= stage2_data;
+    if (reply) begin
+      ring_out_data <= {stage2_data[15:12] | 4'b1000, stage2_data[11:0]};
+    end else begin
+      ring_out_data <= stage2_data;
+    end
   end
 
   // Configuration registers
