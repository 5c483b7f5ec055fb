diff -ru a/rtl/hmr_classifier.sv b/rtl/hmr_classifier.sv
--- a/rtl/hmr_classifier.sv	2026-12-23 08:49:04.185755880 +0000
+++ b/rtl/hmr_classifier.sv	2026-12-23 08:49:04.189449918 +0000
@@ -394,6 +394,7 @@
     read_entry.attributes = {dword0[18], dword0[13], dword0[12]};
     read_entry.byte_count = byte_count[11:0];
     read_entry.first_address = first_byte[6:0];
+    read_entry.fails_late = 1'b0;
     read_walk = 1'b0;
     if (sq_hit) begin
       read_entry.bank = BANK_SQ;
diff -ru a/rtl/hmr_front.sv b/rtl/hmr_front.sv
--- a/rtl/hmr_front.sv	2026-12-23 08:49:04.186043038 +0000
+++ b/rtl/hmr_front.sv	2026-12-23 08:49:04.188808247 +0000
@@ -27,6 +27,7 @@
   output logic                        rd_valid,
   input  logic                        rd_ready,
   output logic [READ_ENTRY_BITS-1:0]  rd_entry,
+  output logic [6:0]                  rd_fail_chunk,
 
   output logic                        list_req,
   output logic [7:0]                  list_line,
@@ -218,7 +219,8 @@
     .list_rdata        (list_rdata),
     .rd_valid          (rd_valid),
     .rd_ready          (rd_ready),
-    .rd_entry          (resolved_entry)
+    .rd_entry          (resolved_entry),
+    .rd_fail_chunk     (rd_fail_chunk)
   );
 
   assign rd_entry = resolved_entry;
diff -ru a/rtl/hmr_list_walker.sv b/rtl/hmr_list_walker.sv
--- a/rtl/hmr_list_walker.sv	2026-12-23 08:49:04.186107980 +0000
+++ b/rtl/hmr_list_walker.sv	2026-12-23 08:49:04.314454168 +0000
@@ -32,7 +32,8 @@
 
   output logic                          rd_valid,
   input  logic                          rd_ready,
-  output read_entry_t                   rd_entry
+  output read_entry_t                   rd_entry,
+  output logic [6:0]                    rd_fail_chunk
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -78,6 +79,8 @@
   logic [3:0] a_page_shift_q;
   queued_read_t a_entry_q;
   logic [7:0] a_payload_base_q;
+  logic a_run_q;
+  logic a_carried_q;
 
   // walk resolve stage
   logic b_valid_q;
@@ -102,6 +105,7 @@
   logic [7:0] b_entry_counted_q;
   logic b_sgl_q;
   logic [7:0] b_line_lines;
+  logic [7:0] b_lines_shared;
   logic [3:0] b_line_entries_q;
   logic b_list_end_q;
   logic b_returned_q;
@@ -109,6 +113,25 @@
   logic [63:0] b_address_q;
   logic [15:0] b_next_remaining;
   logic [7:0] b_next_lines;
+  logic b_run_q;
+  logic b_last_step_q;
+  logic [3:0] b_cross_q;
+  logic b_run_ends_q;
+  logic b_end_aligned_q;
+  logic [3:0] b_pass_q;
+  logic [3:0] b_cover_q;
+  logic [3:0] b_fits_q;
+  logic [3:0] b_share_q;
+  logic b_first_share_q;
+  logic [4:0][6:0] b_run_end_q;
+  logic b_carried_chunk0_q;
+  logic [63:0] b_end_q;
+  logic b_end_valid_q;
+
+  // context fields, 0 for a context number past N_CONTEXTS
+  logic a_context_known;
+  logic b_context_known;
+  logic head_context_known;
 
   // queue fill
   logic [2:0] queue_count;
@@ -221,7 +244,7 @@
   function automatic logic over_sum_sign(input logic [65:0] sum, input logic [65:0] carry);
     return 1'((sum + carry) >> 65);
   endfunction
-  assign resolve_head = list_head[a_context_q];
+  assign resolve_head = a_context_known ? list_head[a_context_q] : 8'd0;
 
   always_comb begin
     for (int i = 0; i < 64; i++) begin
@@ -419,7 +442,7 @@
     resolve_data = '0;
     if (a_sgl_q) begin
       for (int j = 0; j < 4; j++) begin
-        resolve_hit[j] = block_data[j] && block_hit[j];
+        resolve_hit[j] = block_data[j] && block_hit[j] && !a_run_q;
         resolve_over[j] = block_over[j];
         resolve_ends[j] = block_ends[j];
         resolve_data[j] = block_data[j];
@@ -474,6 +497,97 @@
     end
   end
 
+  // runs of SGL data blocks that continue each other
+
+  logic [3:0][63:0] block_end;
+  logic [4:0][63:0] before_end;
+  logic [4:0] before_valid;
+  logic [3:0] block_continues;
+  logic [3:0] block_end_chunk0;
+  logic [5:0] read_end_low;
+  logic [3:0] resolve_pass;
+  logic [3:0] resolve_cover;
+  logic [3:0] resolve_fits;
+  logic [3:0] resolve_share;
+  logic resolve_first_share;
+  logic resolve_may_cross;
+  logic [3:0] resolve_cross;
+  logic resolve_line_cross;
+  logic resolve_run_onward;
+
+  // first byte past the read within its line, formed while the macro is read
+  assign read_end_low = a_address_q[5:0] + a_entry_q.byte_count[5:0];
+
+  // compare each block with the end of the block before it
+  // At the first data block of a line that end is carried from an earlier line, and skipped
+  // slots pass it on.
+  always_comb begin
+    logic [63:0] last_end;
+    logic last_valid;
+    last_end = b_end_q;
+    last_valid = a_carried_q && b_end_valid_q;
+    for (int j = 0; j < 4; j++) begin
+      before_end[j] = last_end;
+      before_valid[j] = last_valid;
+      block_end[j] = qword[2*j] + {32'd0, block_length[j]};
+      block_continues[j] = block_data[j] && last_valid && qword[2*j] == last_end;
+      block_end_chunk0[j] = block_end[j][12:6] == a_address_q[12:6];
+      if (block_data[j]) begin
+        last_end = block_end[j];
+        last_valid = 1'b1;
+      end
+    end
+    before_end[4] = last_end;
+    before_valid[4] = last_valid;
+  end
+
+  // per-slot run results, registered for the issue cycle
+  // A run passes a slot that is no data block or that continues the run. A PRP entry never
+  // continues a read, so its slot only tells whether it holds the whole read.
+  always_comb begin
+    resolve_first_share = 1'b0;
+    for (int j = 0; j < 4; j++) begin
+      if (a_sgl_q) begin
+        resolve_pass[j] = !block_data[j] || block_continues[j];
+        resolve_cover[j] = block_data[j] && !block_over[j];
+        resolve_fits[j] = block_data[j] && !(block_over[j] && block_end_chunk0[j]);
+        resolve_share[j] = block_continues[j] && qword[2*j][5:0] != 6'd0;
+      end else begin
+        resolve_pass[j] = 1'b0;
+        resolve_cover[j] = !page_cross;
+        resolve_fits[j] = !page_cross;
+        resolve_share[j] = 1'b0;
+      end
+    end
+    for (int j = 3; j >= 0; j--) begin
+      if (block_data[j]) begin
+        resolve_first_share = resolve_share[j];
+      end
+    end
+  end
+
+  // find the runs that cross into the next line
+  // A run crosses when every data block from its start on continues it and ends before the
+  // read does, and the line does not hold the list's last data block. The search limits do
+  // not apply, and a run's own limit of 255 crossing steps counts from its hit.
+  // The bits are registered, so that the issue cycle decides the step with few gates.
+  assign resolve_may_cross = a_sgl_q && !resolve_list_end;
+
+  always_comb begin
+    logic [3:0] onward;
+    for (int j = 0; j < 4; j++) begin
+      onward[j] = !block_data[j] || (block_continues[j] && block_over[j]);
+    end
+    for (int s = 0; s < 4; s++) begin
+      resolve_cross[s] = resolve_may_cross && (!block_data[s] || block_over[s]);
+      for (int j = s + 1; j < 4; j++) begin
+        resolve_cross[s] = resolve_cross[s] && onward[j];
+      end
+    end
+    resolve_run_onward = resolve_may_cross && &onward;
+    resolve_line_cross = resolve_run_onward && a_steps_q != 8'hFF;
+  end
+
   // pick the first hit
 
   logic [7:0] first_hit;
@@ -488,6 +602,18 @@
   logic [15:0] after_remaining;
   logic [7:0] after_lines;
   logic b_writes_cursor;
+  logic walk_found;
+  logic [3:0][2:0] shared_lines;
+  logic [7:0][7:0] slot_line;
+  logic [7:0] slot_fails;
+  logic [3:0] slot_late;
+  logic hit_late;
+  logic hit_cross;
+  logic hit_open;
+  logic [7:0] hit_line;
+  logic [6:0] hit_run_end;
+  logic line_fails;
+  logic line_late;
 
   always_comb begin
     for (int k = 0; k < 8; k++) begin
@@ -500,6 +626,101 @@
     end
   end
 
+  // follow the run from each slot that the read may hit
+  // A run passes a later slot while that slot is no data block or continues it. It covers the
+  // read when one of its blocks holds the read's end, and it fits when one of its blocks holds
+  // the read's end or ends past the read's first chunk, so that the read fails after it.
+  logic [3:0] run_covered;
+  logic [3:0] run_fits;
+  logic [3:0] run_open;
+  logic [3:0][6:0] run_end;
+  logic line_covered;
+  logic line_fits;
+  logic line_open;
+  logic [6:0] line_run_end;
+
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      logic through;
+      through = 1'b1;
+      run_covered[s] = b_cover_q[s];
+      run_fits[s] = b_fits_q[s];
+      for (int j = s + 1; j < 4; j++) begin
+        through = through && b_pass_q[j];
+        run_covered[s] = run_covered[s] || (through && b_cover_q[j]);
+        run_fits[s] = run_fits[s] || (through && b_fits_q[j]);
+      end
+      run_open[s] = through;
+      run_end[s] = b_run_end_q[4];
+      for (int j = 3; j > s; j--) begin
+        if (!b_pass_q[j]) begin
+          run_end[s] = b_run_end_q[j];
+        end
+      end
+    end
+  end
+
+  // follow the run carried in from the line before
+  always_comb begin
+    logic through;
+    through = 1'b1;
+    line_covered = 1'b0;
+    line_fits = 1'b0;
+    for (int j = 0; j < 4; j++) begin
+      through = through && b_pass_q[j];
+      line_covered = line_covered || (through && b_cover_q[j]);
+      line_fits = line_fits || (through && b_fits_q[j]);
+    end
+    line_open = through;
+    line_run_end = b_run_end_q[4];
+    for (int j = 3; j >= 0; j--) begin
+      if (!b_pass_q[j]) begin
+        line_run_end = b_run_end_q[j];
+      end
+    end
+  end
+
+  assign line_fails = !line_fits && b_carried_chunk0_q;
+  assign line_late = !line_covered && !line_fails;
+
+  // count the shared lines up to each SGL slot
+  always_comb begin
+    logic [2:0] shared;
+    shared = 3'd0;
+    for (int k = 0; k < 4; k++) begin
+      shared = shared + 3'(b_share_q[k]);
+      shared_lines[k] = shared;
+    end
+  end
+
+  // take each slot's payload line one lower for each shared line up to it
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      slot_line[k] = b_candidate_q[k];
+      slot_fails[k] = b_over_q[k];
+      if (k < 4) begin
+        slot_line[k] = b_candidate_q[k] - 8'(shared_lines[k]);
+        slot_fails[k] = !run_fits[k];
+        slot_late[k] = run_fits[k] && !run_covered[k];
+      end
+    end
+  end
+
+  // select the first hit's run results among the four SGL slots
+  // A PRP read never crosses or fails late, so a hit beyond slot 3 needs none of these.
+  always_comb begin
+    hit_late = b_hit_pair_q[0] ? (b_hit_q[0] ? slot_late[0] : slot_late[1])
+                               : (b_hit_q[2] ? slot_late[2] : slot_late[3]);
+    hit_cross = b_hit_pair_q[0] ? (b_hit_q[0] ? b_cross_q[0] : b_cross_q[1])
+                                : (b_hit_q[2] ? b_cross_q[2] : b_cross_q[3]);
+    hit_open = b_hit_pair_q[0] ? (b_hit_q[0] ? run_open[0] : run_open[1])
+                               : (b_hit_q[2] ? run_open[2] : run_open[3]);
+    hit_line = b_hit_pair_q[0] ? (b_hit_q[0] ? slot_line[0] : slot_line[1])
+                               : (b_hit_q[2] ? slot_line[2] : slot_line[3]);
+    hit_run_end = b_hit_pair_q[0] ? (b_hit_q[0] ? run_end[0] : run_end[1])
+                                  : (b_hit_q[2] ? run_end[2] : run_end[3]);
+  end
+
   // select the first hit's bank and line by a tree of two-way choices
   // The steering bits of every level are registered, and an overrun entry already
   // carries the abort, so the line leaves three selects after the register.
@@ -508,7 +729,7 @@
     logic [3:0][9:0] level_2;
     logic [1:0][9:0] level_3;
     for (int k = 0; k < 8; k++) begin
-      level_1[k] = b_over_q[k] ? {BANK_FAILED, 7'd0, FAIL_CA} : {BANK_PAYLOAD, b_candidate_q[k]};
+      level_1[k] = slot_fails[k] ? {BANK_FAILED, 7'd0, FAIL_CA} : {BANK_PAYLOAD, slot_line[k]};
     end
     for (int i = 0; i < 4; i++) begin
       level_2[i] = b_hit_q[2*i] ? level_1[2*i] : level_1[2*i+1];
@@ -530,22 +751,35 @@
     end
   end
 
-  assign b_next_remaining = b_list_end_q ? entry_count[b_context_q] : b_remaining_q - 16'(b_line_entries_q);
-  assign b_next_lines = b_list_end_q ? 8'd0 : b_lines_q + b_line_lines;
+  // take one line less for each block that shares the line before it
+  // The shared lines are taken from the line's own P, which is ready early, so the sum above
+  // keeps its depth.
+  assign b_lines_shared = b_lines_q - 8'(shared_lines[3]);
+
+  assign b_next_remaining = b_list_end_q ? (b_context_known ? entry_count[b_context_q] : 16'd0)
+                                         : b_remaining_q - 16'(b_line_entries_q);
+  assign b_next_lines = b_list_end_q ? 8'd0 : b_lines_shared + b_line_lines;
 
   assign any_hit = b_any_hit_q;
   // A walk also ends after 256 steps, so a list whose chain loops cannot hold the walker.
-  assign walk_abort = b_returned_q || b_steps_q == 8'hFF;
-  assign b_final = !b_walk_q || any_hit || walk_abort;
+  // These limits end only a walk that has no hit yet.
+  assign walk_abort = !walk_found && (b_returned_q || b_last_step_q);
+  assign b_final = !b_walk_q || walk_abort || (any_hit && !hit_cross) || b_run_ends_q;
   assign b_continue = b_valid_q && !b_final;
   assign b_leaves = b_valid_q && b_final && rd_ready;
-  assign b_moves = |(first_hit & b_ends_q & b_last_data_q);
 
-  // cursor after this read: the hit line, or the next line when the read ends it
+  // An SGL read moves the cursor when its run reaches the line's last data block and ends
+  // with it on a 64-byte boundary, since only then can the next block share no line.
+  assign b_moves = b_sgl_q ? |(b_ends_q[3:0] & b_last_data_q[3:0]) && b_end_aligned_q
+                             && (b_run_q ? line_open : hit_open)
+                           : |(first_hit & b_ends_q & b_last_data_q);
+
+  // cursor after this read: the last line read, or the next line when the read ends it
+  assign walk_found = any_hit || b_run_q;
   assign after_line = b_moves ? b_next_line_q : b_line_q;
   assign after_remaining = b_moves ? b_next_remaining : b_remaining_q;
-  assign after_lines = b_moves ? b_next_lines : b_lines_q;
-  assign b_writes_cursor = b_leaves && b_walk_q && any_hit && b_write_q;
+  assign after_lines = b_moves ? b_next_lines : b_lines_q - 8'(b_first_share_q);
+  assign b_writes_cursor = b_leaves && b_walk_q && walk_found && b_write_q;
 
   // resolved read to bank issue
   assign rd_valid = b_valid_q && b_final;
@@ -559,9 +793,16 @@
     rd_entry.first_address = b_address_q[6:0];
     rd_entry.bank = b_entry_q.bank;
     rd_entry.line = b_entry_q.line;
+    rd_entry.fails_late = 1'b0;
     if (b_walk_q) begin
       if (any_hit) begin
         {rd_entry.bank, rd_entry.line} = first_result;
+        rd_entry.fails_late = hit_late;
+      end else if (b_run_q) begin
+        // A crossing step keeps the run's payload line in the read's line field.
+        rd_entry.bank = line_fails ? BANK_FAILED : BANK_PAYLOAD;
+        rd_entry.line = line_fails ? {7'd0, FAIL_CA} : b_entry_q.line;
+        rd_entry.fails_late = line_late;
       end else begin
         rd_entry.bank = BANK_FAILED;
         rd_entry.line = {7'd0, FAIL_CA};
@@ -569,6 +810,9 @@
     end
   end
 
+  // chunk that holds the first byte past the run
+  assign rd_fail_chunk = (b_run_q ? line_run_end : hit_run_end) - b_address_q[12:6];
+
   // choose the next step or a new read
   logic head_valid;
   logic [1:0] head_index;
@@ -598,7 +842,7 @@
 
   // a read waits while an earlier read of its context has not resolved
   assign head_blocked = a_valid_q && a_walk_q && a_context_q == head_context;
-  assign head_bypass = b_valid_q && b_walk_q && any_hit && b_write_q && b_context_q == head_context;
+  assign head_bypass = b_valid_q && b_walk_q && walk_found && b_write_q && b_context_q == head_context;
 
   // select the cursor by one-hot context
   always_comb begin
@@ -667,6 +911,8 @@
       a_page_shift_q <= '0;
       a_entry_q <= '0;
       a_payload_base_q <= '0;
+      a_run_q <= 1'b0;
+      a_carried_q <= 1'b0;
     end else begin
       a_valid_q <= continue_issue || fresh_issue;
 
@@ -678,8 +924,11 @@
         a_remaining_q <= b_next_remaining;
         a_lines_q <= b_next_lines;
         a_start_q <= b_start_q;
-        a_steps_q <= b_steps_q + 8'd1;
-        a_write_q <= b_write_q && !cursor_reset[b_context_q];
+        // A run counts its crossing steps from the hit.
+        a_steps_q <= any_hit ? 8'd1 : b_steps_q + 8'd1;
+        a_write_q <= b_write_q && !(b_context_known && cursor_reset[b_context_q]);
+        a_run_q <= b_run_q || any_hit;
+        a_carried_q <= !b_list_end_q;
       end else begin
         a_walk_q <= head_walk;
         a_line_q <= head_line;
@@ -687,22 +936,28 @@
         a_lines_q <= head_lines;
         a_start_q <= head_line;
         a_steps_q <= 8'd0;
-        a_write_q <= !cursor_reset[head_context];
+        a_write_q <= !(head_context_known && cursor_reset[head_context]);
+        a_run_q <= 1'b0;
+        a_carried_q <= 1'b0;
       end
       if (b_continue) begin
         a_context_q <= b_context_q;
         a_address_q <= b_address_q;
-        a_sgl_q <= data_sgl[b_context_q];
-        a_page_shift_q <= page_shift[b_context_q];
+        a_sgl_q <= b_context_known && data_sgl[b_context_q];
+        a_page_shift_q <= b_context_known ? page_shift[b_context_q] : 4'd0;
         a_entry_q <= b_entry_q;
-        a_payload_base_q <= payload_line_base[b_context_q];
+        // A read that crosses into the next line keeps its payload line there.
+        if (!b_run_q) begin
+          a_entry_q.line <= hit_line;
+        end
+        a_payload_base_q <= b_context_known ? payload_line_base[b_context_q] : 8'd0;
       end else begin
         a_entry_q <= queue_entry[head_index];
-        a_payload_base_q <= payload_line_base[head_context];
+        a_payload_base_q <= head_context_known ? payload_line_base[head_context] : 8'd0;
         a_context_q <= head_context;
         a_address_q <= head_address;
-        a_sgl_q <= data_sgl[head_context];
-        a_page_shift_q <= page_shift[head_context];
+        a_sgl_q <= head_context_known && data_sgl[head_context];
+        a_page_shift_q <= head_context_known ? page_shift[head_context] : 4'd0;
       end
     end
   end
@@ -736,10 +991,24 @@
       b_returned_q <= 1'b0;
       b_entry_q <= '0;
       b_address_q <= '0;
+      b_run_q <= 1'b0;
+      b_last_step_q <= 1'b0;
+      b_cross_q <= '0;
+      b_run_ends_q <= 1'b0;
+      b_end_aligned_q <= 1'b0;
+      b_pass_q <= '0;
+      b_cover_q <= '0;
+      b_fits_q <= '0;
+      b_share_q <= '0;
+      b_first_share_q <= 1'b0;
+      b_run_end_q <= '0;
+      b_carried_chunk0_q <= 1'b0;
+      b_end_q <= '0;
+      b_end_valid_q <= 1'b0;
     end else if (a_squash) begin
       // Hold the read while it waits, and let the LIST grant only empty the stage.
       b_valid_q <= !continue_issue;
-      b_write_q <= b_write_q && !cursor_reset[b_context_q];
+      b_write_q <= b_write_q && !(b_context_known && cursor_reset[b_context_q]);
     end else begin
       b_valid_q <= a_valid_q;
       b_walk_q <= a_walk_q;
@@ -749,7 +1018,10 @@
       b_lines_q <= a_lines_q;
       b_start_q <= a_start_q;
       b_steps_q <= a_steps_q;
-      b_write_q <= a_write_q && !cursor_reset[a_context_q];
+      // A run that its crossing limit ends leaves the cursor unchanged, and no read takes
+      // its cursor by the bypass.
+      b_write_q <= a_write_q && !(a_context_known && cursor_reset[a_context_q])
+                   && !(a_run_q && resolve_run_onward && a_steps_q == 8'hFF);
       b_hit_q <= resolve_hit;
       for (int i = 0; i < 4; i++) begin
         b_hit_pair_q[i] <= resolve_hit[2*i] || resolve_hit[2*i+1];
@@ -769,6 +1041,38 @@
       b_returned_q <= resolve_returned;
       b_entry_q <= a_entry_q;
       b_address_q <= a_address_q;
+      b_run_q <= a_run_q;
+      b_last_step_q <= a_steps_q == 8'hFF;
+      b_cross_q <= resolve_cross;
+      b_run_ends_q <= a_run_q && !resolve_line_cross;
+      b_end_aligned_q <= read_end_low == 6'd0;
+      b_pass_q <= resolve_pass;
+      b_cover_q <= resolve_cover;
+      b_fits_q <= resolve_fits;
+      b_share_q <= resolve_share;
+      b_first_share_q <= resolve_first_share;
+      for (int i = 0; i < 5; i++) begin
+        b_run_end_q[i] <= before_end[i][12:6];
+      end
+      b_carried_chunk0_q <= before_end[0][12:6] == a_address_q[12:6];
+      b_end_q <= before_end[4];
+      b_end_valid_q <= a_sgl_q && before_valid[4];
+    end
+  end
+
+  // context numbers past N_CONTEXTS read as a context with every field 0
+  assign a_context_known = 32'(a_context_q) < N_CONTEXTS;
+  assign b_context_known = 32'(b_context_q) < N_CONTEXTS;
+  assign head_context_known = 32'(head_context) < N_CONTEXTS;
+
+  // check that context numbers stay below N_CONTEXTS
+  // The checks wait for a known reset and valid bit, so that a four-state simulation does
+  // not fire them on the unknown state before the first reset.
+  always_ff @(posedge core_clk) begin
+    if (leaf_rst_n === 1'b1) begin
+      assert (!(queue_push === 1'b1) || 32'(read_context) < N_CONTEXTS);
+      assert (!(a_valid_q === 1'b1) || a_context_known);
+      assert (!(b_valid_q === 1'b1) || b_context_known);
     end
   end
 
diff -ru a/rtl/hmr_pkg.sv b/rtl/hmr_pkg.sv
--- a/rtl/hmr_pkg.sv	2026-12-23 08:49:04.186163564 +0000
+++ b/rtl/hmr_pkg.sv	2026-12-23 08:49:04.188843192 +0000
@@ -19,7 +19,9 @@
   localparam logic [2:0] STATUS_CA = 3'b100;
 
   // tag ring entry, one per accepted read
+  // A read that fails after its first chunk keeps its failed chunk beside the ring.
   typedef struct packed {
+    logic fails_late;
     logic [15:0] requester_id;
     logic [9:0] tag;
     logic [2:0] traffic_class;
diff -ru a/rtl/hmr_tag_tracker.sv b/rtl/hmr_tag_tracker.sv
--- a/rtl/hmr_tag_tracker.sv	2026-12-23 08:49:04.186355062 +0000
+++ b/rtl/hmr_tag_tracker.sv	2026-12-23 08:49:04.188544753 +0000
@@ -11,6 +11,7 @@
   input  logic rd_valid,
   output logic rd_ready,
   input  read_entry_t rd_entry,
+  input  logic [6:0] rd_fail_chunk,
 
   // issue hold-offs
   input  logic stall,
@@ -38,6 +39,7 @@
 
   localparam int PREFETCH_DEPTH = 3;
   localparam int RING_SLOTS = 512;
+  localparam int LATE_DEPTH = 4;
 
   // read at the head of the issue order
   logic current_valid;
@@ -92,6 +94,18 @@
   logic ring_read_launch;
   logic [9:0] ring_count_next;
 
+  // spans of the failed chunks of reads that fail after their first chunk, in issue order
+  // The span that remains at the failed chunk is kept, so that the head compares it with its
+  // own remaining span and needs no chunk counter.
+  logic [6:0] late_span [LATE_DEPTH];
+  logic [1:0] late_write_pointer;
+  logic [1:0] late_read_pointer;
+  logic [2:0] late_count;
+  logic [2:0] late_count_next;
+  logic late_push;
+  logic late_pop;
+  logic head_fails_now;
+
   // Span from the first chunk's line start to the read's end
   assign incoming_span = {7'd0, rd_entry.first_address[5:0]} + {rd_entry.byte_count == 12'd0, rd_entry.byte_count};
   assign prefetch_span = {7'd0, prefetch[0].first_address[5:0]} + {prefetch[0].byte_count == 12'd0, prefetch[0].byte_count};
@@ -118,7 +132,10 @@
     end
   end
 
-  assign head_failed = head_entry.bank == BANK_FAILED;
+  // A later chunk of the head read is its failed chunk when the remaining span matches.
+  assign head_fails_now = current_valid & ~current_first & current_entry.fails_late
+                          & (current_span[12:6] == late_span[late_read_pointer]);
+  assign head_failed = (head_entry.bank == BANK_FAILED) | head_fails_now;
   assign head_last = head_failed | (head_span <= 13'd64);
   assign pending_by_bank = {1'b0, write_pending};
   assign head_bank_free = ~pending_by_bank[head_entry.bank];
@@ -164,11 +181,11 @@
       beat.tag <= head_entry.tag;
       beat.traffic_class <= head_entry.traffic_class;
       beat.attributes <= head_entry.attributes;
-      beat.status <= head_failed ? (head_entry.line[0] ? STATUS_CA : STATUS_UR) : STATUS_SC;
+      beat.status <= head_failed ? ((head_entry.line[0] | head_fails_now) ? STATUS_CA : STATUS_UR) : STATUS_SC;
       beat.bank <= head_entry.bank;
       beat.start <= head_first ? head_entry.first_address[5:0] : 6'd0;
       beat.span <= head_span;
-      beat.lower_address <= head_first ? head_entry.first_address : {head_lower_bit, 6'd0};
+      beat.lower_address <= head_first ? head_entry.first_address : {head_lower_bit & ~head_fails_now, 6'd0};
     end
   end
 
@@ -262,7 +279,36 @@
       if (incoming_to_ring) begin
         ring_write_entry <= rd_entry;
       end
-      rd_ready <= ring_count_next + {9'd0, incoming_to_ring} < 10'(RING_SLOTS);
+      rd_ready <= ring_count_next + {9'd0, incoming_to_ring} < 10'(RING_SLOTS) && late_count < 3'(LATE_DEPTH - 1);
+    end
+  end
+
+  // Queue the failed chunk of each read that fails after its first chunk.
+  // rd_ready falls in the cycle after the queue holds three, so that it comes from registers
+  // alone, and the fourth entry takes a read accepted in that cycle.
+  assign late_push = accept & rd_entry.fails_late;
+  assign late_pop = issue & head_fails_now;
+  assign late_count_next = late_count + {2'd0, late_push} - {2'd0, late_pop};
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      late_count <= 3'd0;
+      late_write_pointer <= 2'd0;
+      late_read_pointer <= 2'd0;
+    end else begin
+      late_count <= late_count_next;
+      late_write_pointer <= late_write_pointer + {1'b0, late_push};
+      late_read_pointer <= late_read_pointer + {1'b0, late_pop};
+    end
+  end
+
+  for (genvar slot = 0; slot < LATE_DEPTH; slot++) begin : g_late
+    always_ff @(posedge clock) begin
+      if (!reset_n) begin
+        late_span[slot] <= 7'd0;
+      end else if (late_push && late_write_pointer == 2'(slot)) begin
+        late_span[slot] <= incoming_span[12:6] - rd_fail_chunk;
+      end
     end
   end
 
diff -ru a/rtl/lufira_hmr.sv b/rtl/lufira_hmr.sv
--- a/rtl/lufira_hmr.sv	2026-12-23 08:49:04.186455691 +0000
+++ b/rtl/lufira_hmr.sv	2026-12-23 08:49:04.189046292 +0000
@@ -58,6 +58,7 @@
   logic rd_valid;
   logic rd_ready;
   logic [READ_ENTRY_BITS-1:0] rd_entry;
+  logic [6:0] rd_fail_chunk;
   logic list_req;
   logic [7:0] list_line;
   logic list_grant;
@@ -148,6 +149,7 @@
     .rd_valid(rd_valid),
     .rd_ready(rd_ready),
     .rd_entry(rd_entry),
+    .rd_fail_chunk(rd_fail_chunk),
     .list_req(list_req),
     .list_line(list_line),
     .list_grant(list_grant),
@@ -255,6 +257,7 @@
     .rd_valid(rd_valid),
     .rd_ready(rd_ready),
     .rd_entry(rd_entry),
+    .rd_fail_chunk(rd_fail_chunk),
     .stall(stall),
     .write_pending(write_pending),
     .list_req(list_req),
