--- a/tb/hmr_reference.sv
+++ b/tb/hmr_reference.sv
@@ -51,6 +51,7 @@
     bit [63:0] first_byte;
     bit [63:0] end_byte;
     longint accept_cycle;
+    bit free;
   } expected_beat_t;
 
   typedef struct {
@@ -831,6 +832,7 @@
       beat.fail_chunk = fail_chunk;
       beat.data_context = (window >= 4) ? window - 4 : -1;
       beat.accept_cycle = now;
+      beat.free = 0;
       if (kind == KIND_UR || kind == KIND_CA) begin
         beat.header = completion_header(r, completer_id, 0, 0, kind == KIND_UR ? STATUS_UR : STATUS_CA,
                                         byte_count, first[6:0]);
@@ -886,6 +888,13 @@
       end
     endfunction
 
+    // leave the completions of a read unchecked, for a read whose result is undefined
+    function void free_result(int read_id);
+      foreach (expected[i])
+        if (expected[i].read_id == read_id)
+          expected[i].free = 1;
+    endfunction
+
     // TX beat of a completion: compare with the oldest expected beat
     function bit check_completion(logic [127:0] header, logic [15:0] keep, logic [511:0] data,
                                   output expected_beat_t matched);
@@ -929,6 +938,18 @@
         settled_seq[e.bank] = e.write_seq;
       if (e.window >= 4 && e.write_seq > settled_seq[BANK_LIST])
         settled_seq[BANK_LIST] = e.write_seq;
+
+      // A read whose result is undefined takes any completion of its tag, and a beat without
+      // data or its last predicted beat ends it.
+      if (e.free) begin
+        if (header[30] == 1'b0 || e.chunk == e.chunks - 1) begin
+          while (expected.size() > 0 && expected[0].read_id == e.read_id)
+            void'(expected.pop_front());
+          ended_read = e.read_id;
+        end
+        prune_log();
+        return 1;
+      end
       bad = 0;
       if (header !== e.header) begin
         error($sformatf("read %0d beat %0d: header %s, expected %s", e.read_id, e.chunk,
--- a/tb/lufira_hmr_tb.sv
+++ b/tb/lufira_hmr_tb.sv
@@ -131,6 +131,7 @@
   int line_of [int];
   longint accepted_at [int];
   bit gapped_of [int];
+  logic [511:0] first_data_of [int];
   int completed_read;
 
   // throughput window
@@ -307,6 +308,7 @@
         line_of[matched.read_id] = matched.line;
         accepted_at[matched.read_id] = matched.accept_cycle;
         gapped_of[matched.read_id] = 0;
+        first_data_of[matched.read_id] = tx_tdata;
       end else if (matched.read_id == last_read_id && cycle != last_beat_cycle + 1) begin
         gapped_of[matched.read_id] = 1;
       end
@@ -638,6 +640,8 @@
       "resets": test_resets();
       "random": test_random();
       "hazards": test_hazards();
+      "writeback": test_writeback();
+      "fullrate": test_fullrate();
       default: bench_error($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/tb/lufira_hmr_tb_tests.svh
+++ b/tb/lufira_hmr_tb_tests.svh
@@ -2904,3 +2904,329 @@
     tx_mode = TX_READY;
     progress($sformatf("runs of contexts 8 to 11 in list order, %0d beats checked against host bytes", host_beats));
   endtask
+
+  // 13: a register write while a read of its context still waits in the walker
+
+  localparam logic [63:0] CHASE_WINDOW = 64'h0000_0031_0000_0000;
+  localparam logic [63:0] WRITTEN_WINDOW = 64'h0000_0030_0000_0000;
+  localparam logic [63:0] WRITTEN_BLOCK = WRITTEN_WINDOW + 64'h1000;
+  localparam logic [63:0] WRITTEN_LATE = WRITTEN_WINDOW + 64'h0090_0000;
+  localparam int CHANGED_CONTEXT = 2;
+  localparam int CHANGED_HEAD = 'h60;
+
+  // mark every dword of a PAYLOAD line with its line and lane
+  function automatic logic [31:0] line_mark(int line, int lane);
+    return {16'h4C4D, 8'(line), 8'(lane)};
+  endfunction
+
+  task automatic marked_payload();
+    for (int first = 0; first < 256; first += 64) begin
+      logic [511:0] lines [$];
+      for (int k = 0; k < 64; k++) begin
+        logic [511:0] value;
+        for (int d = 0; d < 16; d++)
+          value[32*d +: 32] = line_mark(first + k, d);
+        lines.push_back(value);
+      end
+      stim.send_write(1, 64'(3 << 14) + 64'(first * 64), 4096, lines, 0);
+    end
+  endtask
+
+  // write the six registers of an SGL context with a window of its own
+  task automatic sgl_context(int c, logic [63:0] base, int size, int head, int payload, int count);
+    logic [511:0] values;
+    values = stim.random_line();
+    values[63:0] = base;
+    values[95:64] = {2'b11, 8'd0, 6'(size), 12'd0, 4'd0};
+    values[127:96] = 32'(head);
+    values[159:128] = 32'(payload);
+    values[191:160] = 32'(count);
+    stim.write_register_line('h100 + 'h40 * c, values, 16'h003F);
+    stim.host_image[c] = 0;
+  endtask
+
+  // fill slots with SGL descriptors of type 1, which the walk skips
+  function automatic void skipped_slots(int line, int from);
+    for (int slot = from; slot < 4; slot++) begin
+      stim.draw();
+      stim.place_descriptor(line, slot, {stim.drawn[0], stim.drawn[1]}, stim.drawn[2], 4'd1);
+    end
+  endfunction
+
+  // write LIST_HEAD alone, after idle cycles
+  function automatic void head_write(int c, int head, int idle);
+    logic [511:0] lines [$];
+    logic [511:0] line;
+    line = stim.random_line();
+    line[32*3 +: 32] = 32'(head);
+    lines.push_back(line);
+    stim.send_write(1, 64'('h10C + 'h40 * c), 4, lines, idle);
+  endfunction
+
+  // Context 1 takes 20 steps to its last block, context 0 holds block A twice and then U,
+  // and context 2 holds the list of the specification's stored-end cases.
+  task automatic writeback_setup();
+    stim.setup_block(16'h0108, 16, DOORBELL_3DW);
+    marked_payload();
+    stim.clear_list_image();
+    for (int k = 0; k < 20; k++) begin
+      stim.place_descriptor('h80 + k, 0, CHASE_WINDOW + 64'h1000 * k, 32'd64, 4'd0);
+      skipped_slots('h80 + k, 1);
+    end
+    stim.place_descriptor('h40, 0, WRITTEN_BLOCK, 32'h100, 4'd0);
+    skipped_slots('h40, 1);
+    stim.place_descriptor('h41, 0, WRITTEN_BLOCK, 32'h100, 4'd0);
+    stim.place_descriptor('h41, 1, WRITTEN_LATE, 32'h40, 4'd0);
+    skipped_slots('h41, 2);
+    stim.place_descriptor(CHANGED_HEAD, 0, 64'h1000, 32'h124, 4'd0);
+    skipped_slots(CHANGED_HEAD, 1);
+    stim.place_descriptor(CHANGED_HEAD + 1, 0, 64'h1124, 32'h2DC, 4'd0);
+    stim.place_descriptor(CHANGED_HEAD + 1, 1, 64'h8000, 32'h40, 4'd0);
+    stim.place_descriptor(CHANGED_HEAD + 1, 2, 64'h8040, 32'h100, 4'd0);
+    skipped_slots(CHANGED_HEAD + 1, 3);
+    stim.write_list_image();
+    sgl_context(1, CHASE_WINDOW, 24, 'h80, 'h80, 20);
+    sgl_context(0, WRITTEN_WINDOW, 24, 'h40, 'h40, 3);
+    sgl_context(CHANGED_CONTEXT, 64'h0, 16, CHANGED_HEAD, 'h20, 4);
+    wait_quiet(3000);
+    progress("lists of contexts 0, 1 and 2 set up");
+  endtask
+
+  // check the model's prediction of a read, then the block's first beat against the marked line
+  task automatic marked_read(string what, logic [63:0] address, int bytes, int line, int steps);
+    int id;
+    int latency;
+    int taken;
+    logic [31:0] dword;
+    id = stim.send_span(address, bytes, 0);
+    expect_read(id, what, address, bytes, line, steps, 0);
+    serial_read(id, latency, taken);
+    if (!first_data_of.exists(id))
+      return;
+    dword = first_data_of[id][31:0];
+    if (dword !== line_mark(line, address[5:2]))
+      bench_error($sformatf("%s: first dword %08h is lane %0d of PAYLOAD line 0x%02h, expected line 0x%02h",
+                            what, dword, dword[7:0], dword[15:8], line));
+    if (latency != 10 + 2 * (steps - 1))
+      bench_error($sformatf("%s: first beat at edge %0d, expected %0d for %0d steps from (LIST_HEAD, 0, 0)",
+                            what, latency, 10 + 2 * (steps - 1), steps));
+  endtask
+
+  // leave unchecked a read whose result is undefined, which must still be answered
+  task automatic free_read(int id);
+    while (model.read_count < id)
+      tick(1);
+    model.free_result(id);
+  endtask
+
+  task automatic answered(int id, string what);
+    if (!latency_of.exists(id))
+      bench_error($sformatf("%s: read %0d queued across the register write got no completion", what, id));
+  endtask
+
+  // one placement of the register write: R1 of context 0 behind context 1's walk or behind
+  // LIST writes, the write of context 0's LIST_HEAD after idle cycles, then R2 at A + 0x80
+  task automatic writeback_case(string what, int list_writes, int idle);
+    int first;
+
+    // context 1 back at its head, 20 steps from its last block
+    head_write(1, 'h80, 0);
+    wait_quiet(500);
+    if (list_writes == 0) begin
+      void'(stim.send_span(CHASE_WINDOW + 64'h0001_3000, 4, 0));
+    end else begin
+      for (int k = 0; k < list_writes; k++)
+        stim.send_random_write(1, 64'(2 << 14) + 64'('hF0 * 64 + 16 * k + 4), 4, 0);
+    end
+    first = stim.send_span(WRITTEN_LATE, 4, 0);
+    head_write(0, 'h40, idle);
+    free_read(first);
+    wait_quiet(1000);
+    answered(first, what);
+    marked_read($sformatf("%s, R2 at A + 0x80", what), WRITTEN_BLOCK + 64'h80, 4, 'h42, 1);
+  endtask
+
+  // R3 of context 0, accepted after the register write, moves the cursor to line 0x41, where
+  // the second copy of A gives R4 at A + 0x80 PAYLOAD line 0x46
+  task automatic after_write_case(string what, int idle);
+    int first;
+    head_write(0, 'h40, 0);
+    head_write(1, 'h80, 0);
+    wait_quiet(500);
+    void'(stim.send_span(CHASE_WINDOW + 64'h0001_3000, 4, 0));
+    first = stim.send_span(WRITTEN_LATE, 4, 0);
+    head_write(0, 'h40, 0);
+    void'(stim.send_span(WRITTEN_LATE, 4, idle));
+    free_read(first);
+    wait_quiet(1000);
+    answered(first, what);
+    marked_read($sformatf("%s, R4 at A + 0x80", what), WRITTEN_BLOCK + 64'h80, 4, 'h46, 1);
+  endtask
+
+  task automatic test_writeback();
+    bit [3:0] saved;
+    int id;
+    int latency;
+    int steps;
+    for (int t = 0; t < 4; t++) begin
+      saved[t] = credit_unlimited[t];
+      credit_unlimited[t] = 1;
+    end
+    writeback_setup();
+
+    // reads with no register write in flight
+    marked_read("U from the head", WRITTEN_LATE, 4, 'h48, 2);
+    marked_read("context 1's last block", CHASE_WINDOW + 64'h0001_3000, 4, 'h93, 20);
+    head_write(0, 'h40, 0);
+    wait_quiet(500);
+    marked_read("A + 0x80 from the head", WRITTEN_BLOCK + 64'h80, 4, 'h42, 1);
+    progress("reads with no register write in flight");
+
+    // the register write at edge 2, then later placements up to edge 60
+    for (int idle = 0; idle <= 58; idle++)
+      writeback_case($sformatf("register write %0d cycles behind R1, behind context 1's walk", idle), 0, idle);
+    progress("register write behind context 1's walk");
+
+    // R1 behind partial LIST writes, which wait for their merges in the write path
+    for (int writes = 1; writes <= 4; writes++)
+      for (int idle = 0; idle <= 4; idle++)
+        writeback_case($sformatf("register write %0d cycles behind R1, behind %0d LIST writes", idle, writes), writes,
+                       idle);
+    progress("register write behind LIST writes");
+
+    // a read accepted after the register write still writes its cursor back
+    for (int idle = 0; idle <= 3; idle++)
+      after_write_case($sformatf("R3 %0d cycles behind the register write", idle), idle);
+    progress("read accepted after the register write");
+
+    // List changed, with the first read of context 2 behind context 1's walk
+    head_write(1, 'h80, 0);
+    wait_quiet(500);
+    void'(stim.send_span(CHASE_WINDOW + 64'h0001_3000, 4, 0));
+    id = stim.send_span(64'h1000, 'h124, 0);
+    stim.place_descriptor(CHANGED_HEAD, 0, 64'h1000, 32'h11F, 4'd0);
+    begin
+      logic [511:0] lines [$];
+      lines.push_back(stim.list_image[CHANGED_HEAD]);
+      stim.send_write(1, 64'(2 << 14) + 64'(CHANGED_HEAD * 64), 64, lines, 0);
+    end
+    head_write(CHANGED_CONTEXT, CHANGED_HEAD, 0);
+    free_read(id);
+    wait_quiet(1000);
+    answered(id, "List changed");
+    marked_read("List changed, 0x1124 to 0x113F", 64'h1124, 'h1C, 'h25, 2);
+    progress("List changed behind context 1's walk");
+
+    for (int t = 0; t < 4; t++)
+      credit_unlimited[t] = saved[t];
+  endtask
+
+  // 14: full rate where a read arrives as the full prefetch queue frees a place
+
+  // reads accepted on consecutive edges, and their CplD beats on consecutive edges from at
+  // most 10 edges after the first acceptance
+  task automatic stream_case(string what, logic [63:0] addresses [$], int sizes [$]);
+    int first;
+    int beats;
+    int seen;
+    longint start;
+    longint edges [$];
+    first = 0;
+    beats = 0;
+    foreach (addresses[i]) begin
+      int id;
+      id = stim.send_span(addresses[i], sizes[i], 0);
+      if (i == 0)
+        first = id;
+      beats += ((addresses[i] + sizes[i] - 1) >> 6) - (addresses[i] >> 6) + 1;
+    end
+
+    // note the edge of every CplD beat
+    start = cycle;
+    seen = completion_beats;
+    while (edges.size() < beats && cycle - start < 1000) begin
+      tick(1);
+      if (completion_beats != seen) begin
+        edges.push_back(cycle);
+        seen = completion_beats;
+      end
+    end
+    wait_quiet(1000);
+    if (edges.size() != beats || !accepted_at.exists(first)) begin
+      bench_error($sformatf("%s: %0d of %0d CplD beats left", what, edges.size(), beats));
+      return;
+    end
+    start = accepted_at[first];
+    for (int i = 1; i < addresses.size(); i++)
+      if (accepted_at.exists(first + i) && accepted_at[first + i] != start + i)
+        bench_error($sformatf("%s: read %0d accepted at edge %0d, not on consecutive edges", what, i,
+                              accepted_at[first + i] - start));
+    if (edges[0] - start > 10)
+      bench_error($sformatf("%s: first CplD beat at edge %0d, later than edge 10", what, edges[0] - start));
+    for (int k = 1; k < beats; k++)
+      if (edges[k] != edges[k - 1] + 1) begin
+        bench_error($sformatf("%s: no CplD beat at edge %0d, beat %0d of %0d left at edge %0d", what,
+                              edges[k - 1] + 1 - start, k, beats, edges[k] - start));
+        break;
+      end
+    progress($sformatf("%s: %0d beats on edges %0d to %0d", what, beats, edges[0] - start, edges[beats - 1] - start));
+  endtask
+
+  task automatic test_fullrate();
+    bit [3:0] saved;
+    logic [63:0] addresses [$];
+    int sizes [$];
+    for (int t = 0; t < 4; t++) begin
+      saved[t] = credit_unlimited[t];
+      credit_unlimited[t] = 1;
+    end
+    stim.setup_block(16'h0108, 16, DOORBELL_3DW);
+    stim.set_window(WINDOW_PAYLOAD, 64'h1002_0000, 16, 1);
+    marked_payload();
+    stim.clear_list_image();
+    stim.place_descriptor('h40, 0, WRITTEN_WINDOW + 64'h1000, 32'h1000, 4'd0);
+    skipped_slots('h40, 1);
+    stim.place_descriptor('h41, 0, CHASE_WINDOW + 64'h1000, 32'h1000, 4'd0);
+    skipped_slots('h41, 1);
+    stim.write_list_image();
+    sgl_context(0, WRITTEN_WINDOW, 24, 'h40, 'h40, 1);
+    sgl_context(1, CHASE_WINDOW, 24, 'h41, 'h80, 1);
+    wait_quiet(3000);
+    progress("PAYLOAD window at 0x1002_0000, contexts 0 and 1 with one block each");
+
+    // four reads of two beats, then eight of one
+    for (int i = 0; i < 4; i++) begin
+      addresses.push_back(64'h1002_0000 + 64'h40 * i);
+      sizes.push_back(128);
+    end
+    for (int k = 0; k < 8; k++) begin
+      addresses.push_back(64'h1002_0400 + 64'h40 * k);
+      sizes.push_back(64);
+    end
+    stream_case("PAYLOAD, four reads of two beats and eight of one", addresses, sizes);
+
+    // two reads of three beats, then eight of one
+    addresses.delete();
+    sizes.delete();
+    for (int i = 0; i < 2; i++) begin
+      addresses.push_back(64'h1002_0800 + 64'h100 * i);
+      sizes.push_back(192);
+    end
+    for (int k = 0; k < 8; k++) begin
+      addresses.push_back(64'h1002_0C00 + 64'h40 * k);
+      sizes.push_back(64);
+    end
+    stream_case("PAYLOAD, two reads of three beats and eight of one", addresses, sizes);
+
+    // the first shape through the data windows, contexts alternating
+    addresses.delete();
+    sizes.delete();
+    for (int i = 0; i < 12; i++) begin
+      addresses.push_back(((i % 2 == 0) ? WRITTEN_WINDOW : CHASE_WINDOW) + 64'h1000 + 64'h100 * (i / 2));
+      sizes.push_back((i < 4) ? 128 : 64);
+    end
+    stream_case("data windows, four reads of two beats and eight of one", addresses, sizes);
+
+    for (int t = 0; t < 4; t++)
+      credit_unlimited[t] = saved[t];
+  endtask
