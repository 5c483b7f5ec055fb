--- a/rtl/hmr_list_walker.sv
+++ b/rtl/hmr_list_walker.sv
@@ -52,6 +52,7 @@
 
   queued_read_t queue_entry [QUEUE_DEPTH];
   logic [QUEUE_DEPTH-1:0] queue_walk;
+  logic [QUEUE_DEPTH-1:0] queue_write;
   logic [CONTEXT_BITS-1:0] queue_context [QUEUE_DEPTH];
   logic [N_CONTEXTS-1:0] queue_context_select [QUEUE_DEPTH];
   logic [63:0] queue_address [QUEUE_DEPTH];
@@ -170,6 +171,24 @@
     end
   end
 
+  // clear write-back of queued reads
+  // An entry stays until its read leaves, so a read that is dropped and issued again keeps
+  // the cleared flag. A read pushed in the cursor reset pulse came after the register write
+  // and keeps its write-back.
+  always_ff @(posedge core_clk) begin
+    if (!leaf_rst_n) begin
+      queue_write <= '0;
+    end else begin
+      for (int i = 0; i < QUEUE_DEPTH; i++) begin
+        if (queue_push && tail_q[1:0] == 2'(i)) begin
+          queue_write[i] <= 1'b1;
+        end else if (|(queue_context_select[i] & cursor_reset)) begin
+          queue_write[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // resolve the LIST line per entry
 
   logic [63:0] resolve_address;
@@ -971,7 +990,7 @@
         a_lines_q <= head_lines;
         a_start_q <= head_line;
         a_steps_q <= 8'd0;
-        a_write_q <= !(head_context_known && cursor_reset[head_context]);
+        a_write_q <= queue_write[head_index] && !(head_context_known && cursor_reset[head_context]);
         a_run_q <= 1'b0;
         a_end_q <= head_end;
         a_end_valid_q <= head_end_valid;
--- a/rtl/hmr_tag_tracker.sv
+++ b/rtl/hmr_tag_tracker.sv
@@ -191,7 +191,8 @@
 
   // Decide where the incoming read goes
   assign incoming_to_current = accept & current_valid & issue & head_last & order_empty;
-  assign incoming_to_prefetch = accept & ~incoming_to_head & ~incoming_to_current & (ring_count == 10'd0) & ~ring_write_valid & ~ring_read_pending & (prefetch_count < 2'(PREFETCH_DEPTH));
+  assign incoming_to_prefetch = accept & ~incoming_to_head & ~incoming_to_current & (ring_count == 10'd0) & ~ring_write_valid & ~ring_read_pending
+                                & ((prefetch_count < 2'(PREFETCH_DEPTH)) | prefetch_pop);
   assign incoming_to_ring = accept & ~incoming_to_head & ~incoming_to_current & ~incoming_to_prefetch;
   assign prefetch_pop = (prefetch_count != 2'd0) & (~current_valid | (issue & head_last));
 
