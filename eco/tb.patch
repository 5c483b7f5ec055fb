--- a/tb/hmr_reference.sv
+++ b/tb/hmr_reference.sv
@@ -12,6 +12,7 @@
   localparam int WINDOW_PAYLOAD = 2;
   localparam int WINDOW_CQ = 3;
   localparam int WINDOW_NONE = -1;
+  localparam int WINDOW_UNSUPPORTED = -2;
   localparam int MAX_CONTEXTS = 12;
 
   localparam int KIND_WINDOW = 0;
@@ -122,6 +123,36 @@
     return {32'h0, address[31:2], 2'b00, dw1, dw0};
   endfunction
 
+  // Byte Count of the Unsupported Request completion of a non-memory request, 0 for a TLP
+  // that gets none
+  // A 4DW I/O or configuration header is malformed but is not checked, so it is answered too.
+  function automatic int unsupported_byte_count(logic [127:0] header);
+    logic [2:0] format;
+    logic [4:0] kind;
+    logic [9:0] length;
+    format = header[31:29];
+    kind = header[28:24];
+    length = header[9:0];
+    if (format[2])
+      return 0;
+    if (kind == 5'b00010 || kind == 5'b00100 || kind == 5'b00101)
+      return (length == 10'd1) ? 4 : 0;
+    if (!format[1])
+      return 0;
+    if (kind == 5'b01100 || kind == 5'b01101)
+      return (length == 10'd1 || length == 10'd2) ? 4 * int'(length) : 0;
+    if (kind == 5'b01110)
+      return (length == 10'd2 || length == 10'd4 || length == 10'd8) ? 2 * int'(length) : 0;
+    return 0;
+  endfunction
+
+  // start beat of a TLP that the block answers
+  function automatic bit read_request(logic [129:0] user);
+    if (!user[128])
+      return 0;
+    return (user[28:24] == 5'b00000 && user[31:30] == 2'b00) || unsupported_byte_count(user[127:0]) > 0;
+  endfunction
+
   function automatic int lowest_bit(bit [3:0] value);
     for (int i = 0; i < 4; i++)
       if (value[i])
@@ -257,6 +288,8 @@
     longint write_seq;
     longint settled_seq [0:2];
     int read_count;
+    int unsupported_count;
+    int unsupported_checked;
     int write_count;
     int config_count;
     int dropped_count;
@@ -387,6 +420,10 @@
         end
         tlp.delete();
         tlp_open = 1;
+
+        // answer a non-memory request at its start beat, since its payload is dropped
+        if (unsupported_byte_count(beat.user[127:0]) > 0)
+          accept_unsupported(beat.user[127:0], now);
       end
       if (!tlp_open)
         return;
@@ -405,7 +442,7 @@
         accept_read(tlp[0].user[127:0], now);
       else if (r.kind == 0 && r.fmt[2:1] == 2'b01)
         accept_write(tlp[0].user[129], now);
-      else
+      else if (unsupported_byte_count(tlp[0].user[127:0]) == 0)
         dropped_count++;
       tlp.delete();
     endfunction
@@ -886,6 +923,38 @@
       end
     endfunction
 
+    // non-memory request: one Cpl of Status UR, with the Byte Count of its type and Lower Address 0
+    function void accept_unsupported(logic [127:0] header, longint now);
+      request_t r;
+      expected_beat_t beat;
+      int byte_count;
+      r = decode_request(header);
+      byte_count = unsupported_byte_count(header);
+      read_count++;
+      unsupported_count++;
+      beat.header = completion_header(r, completer_id, 0, 0, STATUS_UR, byte_count, 7'h00);
+      beat.keep = 0;
+      beat.bank = BANK_NONE;
+      beat.line = 0;
+      beat.first_dword = 0;
+      beat.line_data = 0;
+      beat.line_known = 0;
+      beat.write_seq = write_seq;
+      beat.read_id = read_count;
+      beat.chunk = 0;
+      beat.chunks = 1;
+      beat.kind = KIND_UR;
+      beat.window = WINDOW_UNSUPPORTED;
+      beat.steps = 0;
+      beat.crossings = 0;
+      beat.fail_chunk = -1;
+      beat.data_context = -1;
+      beat.first_byte = r.address;
+      beat.end_byte = r.address + 64'(byte_count);
+      beat.accept_cycle = now;
+      expected.push_back(beat);
+    endfunction
+
     // TX beat of a completion: compare with the oldest expected beat
     function bit check_completion(logic [127:0] header, logic [15:0] keep, logic [511:0] data,
                                   output expected_beat_t matched);
@@ -947,6 +1016,8 @@
           void'(expected.pop_front());
         ended_read = e.read_id;
       end
+      if (e.window == WINDOW_UNSUPPORTED)
+        unsupported_checked++;
       if (e.bank == BANK_NONE) begin
         failed_beats++;
       end else begin
--- a/tb/hmr_stimulus.sv
+++ b/tb/hmr_stimulus.sv
@@ -168,11 +168,64 @@
       int count;
       count = 0;
       foreach (rx_queue[i])
-        if (rx_queue[i].user[128] && rx_queue[i].user[31:30] == 2'b00 && rx_queue[i].user[28:24] == 0)
+        if (read_request(rx_queue[i].user))
           count++;
       return count;
     endfunction
 
+    // TLP of any Fmt and Type, with random ignored header fields
+    // A Fmt with data carries its payload in address-aligned lanes, so it may take a second
+    // beat. Later beats carry random header bits, which RX ignores, and wait gap cycles each.
+    function int send_typed(logic [2:0] format, logic [4:0] kind, int length, logic [63:0] address,
+                            logic [3:0] first_be, logic [3:0] last_be, bit configuration,
+                            logic [511:0] lines [$], int idle, int gap);
+      logic [31:0] dword0;
+      logic [31:0] dword1;
+      logic [127:0] header;
+      logic [127:0] noise;
+      logic [9:0] tag;
+      int dwords;
+      int beats;
+      for (int i = 0; i < 4; i++)
+        noise[32*i +: 32] = random32();
+      tag = 10'(next_tag);
+      next_tag++;
+      dword0 = random32();
+      dword0[31:29] = format;
+      dword0[28:24] = kind;
+      dword0[23] = tag[9];
+      dword0[19] = tag[8];
+      dword0[9:0] = length[9:0];
+      dword1 = {16'(random32()), tag[7:0], last_be, first_be};
+      if (format[0])
+        header = {address[31:2], noise[1:0], address[63:32], dword1, dword0};
+      else
+        header = {noise[127:96], address[31:2], noise[1:0], dword1, dword0};
+
+      // payload lanes, at most three beats of them
+      dwords = (length == 0) ? 1024 : length;
+      beats = format[1] ? (int'(address[5:2]) + dwords - 1) / 16 + 1 : 1;
+      if (beats > 3)
+        beats = 3;
+      while (lines.size() < beats)
+        lines.push_back(random_line());
+      for (int k = 0; k < beats; k++) begin
+        logic [15:0] keep;
+        for (int i = 0; i < 4; i++)
+          noise[32*i +: 32] = random32();
+        keep = 0;
+        if (format[1])
+          for (int d = 0; d < 16; d++)
+            if (16 * k + d >= int'(address[5:2]) && 16 * k + d < int'(address[5:2]) + dwords)
+              keep[d] = 1;
+        push_beat(lines[k], keep, {configuration, k == 0, (k == 0) ? header : noise},
+                  k == beats - 1, (k == 0) ? idle : gap);
+      end
+      if (!read_request({configuration, 1'b1, header}))
+        return 0;
+      return model.read_count + rx_reads_queued();
+    endfunction
+
     // read of a byte span, with the byte enables that cover it
     function int send_span(logic [63:0] address, int bytes, int idle);
       logic [63:0] last;
--- a/tb/lufira_hmr_tb.sv
+++ b/tb/lufira_hmr_tb.sv
@@ -131,6 +131,7 @@
   int line_of [int];
   longint accepted_at [int];
   bit gapped_of [int];
+  logic [127:0] header_of [int];
   int completed_read;
 
   // throughput window
@@ -307,6 +308,7 @@
         line_of[matched.read_id] = matched.line;
         accepted_at[matched.read_id] = matched.accept_cycle;
         gapped_of[matched.read_id] = 0;
+        header_of[matched.read_id] = tx_tuser;
       end else if (matched.read_id == last_read_id && cycle != last_beat_cycle + 1) begin
         gapped_of[matched.read_id] = 1;
       end
@@ -638,6 +640,7 @@
       "resets": test_resets();
       "random": test_random();
       "hazards": test_hazards();
+      "unsupported": test_unsupported();
       default: bench_error($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/tb/lufira_hmr_tb_tests.svh
+++ b/tb/lufira_hmr_tb_tests.svh
@@ -437,6 +437,7 @@
     logic [63:0] base;
     logic [127:0] header;
     logic [511:0] lines [$];
+    int configuration_read;
     set_partner(32, 512, 8, 8, 80, 6);
     standard_setup();
 
@@ -576,12 +577,14 @@
     wait_quiet(3000);
     progress("configuration errors");
 
-    // unsupported TLP types are dropped up to rx_tlast
+    // a CfgRd0 gets Unsupported Request, and other TLPs that are no memory requests are
+    // dropped up to rx_tlast
     header = request_header(0, SQ_BASE, 1, 4'hF, 4'h0, 10'd5, 16'h0100, 3'd0, 3'd0);
     header[28:24] = 5'b00001;
     stim.push_beat(stim.random_line(), 16'h1, {2'b01, header}, 1, 0);
     header[28:24] = 5'b00100;
     stim.push_beat(stim.random_line(), 16'h1, {2'b01, header}, 1, 0);
+    configuration_read = model.read_count + stim.rx_reads_queued();
     header = request_header(1, SQ_BASE + 64'h300, 32, 4'hF, 4'hF, 10'd6, 16'h0100, 3'd0, 3'd0);
     header[28:24] = 5'b00010;
     stim.push_beat(stim.random_line(), 16'hFFFF, {2'b01, header}, 0, 0);
@@ -605,6 +608,10 @@
                                                               10'd9, 16'h0100, 3'd0, 3'd0)}, 1, 2);
     void'(stim.send_span(SQ_BASE + 64'h300, 192, 0));
     wait_quiet(3000);
+    expect_unsupported(configuration_read, "CfgRd0 of tag 5", 4);
+    if (header_of.exists(configuration_read) && header_of[configuration_read] !== 128'h0000_0000_0100_0500_0108_2004_0A00_0000)
+      bench_error($sformatf("CfgRd0 of tag 5: completion header %s, expected 00000000_01000500_01082004_0a000000",
+                            header_text(header_of[configuration_read])));
     progress("dropped TLPs");
 
     // failed walks: no entry, past the data block, a chain that loops
@@ -2904,3 +2911,444 @@
     tx_mode = TX_READY;
     progress($sformatf("runs of contexts 8 to 11 in list order, %0d beats checked against host bytes", host_beats));
   endtask
+
+  // 13: I/O, configuration and AtomicOp requests get one Cpl of Status UR, other TLPs that are
+  // no memory requests are dropped
+
+  // the Cpl of a non-memory request, against values typed in from the specification
+  task automatic expect_unsupported(int id, string what, int byte_count);
+    logic [127:0] header;
+    if (id <= 0) begin
+      bench_error($sformatf("%s: not taken as a request that gets a completion", what));
+      return;
+    end
+    if (!header_of.exists(id)) begin
+      bench_error($sformatf("%s: read %0d got no completion", what, id));
+      return;
+    end
+    header = header_of[id];
+    if (header[31:24] != 8'h0A || header[9:0] != 0 || header[47:45] != STATUS_UR || header[43:32] != 12'(byte_count)
+        || header[70:64] != 0)
+      bench_error($sformatf("%s: completion header %s, expected a Cpl of Status UR, Byte Count %0d, Lower Address 0",
+                            what, header_text(header), byte_count));
+  endtask
+
+  // the Byte Count of each request and Length that gets UR, typed in from the specification
+  function automatic int table_byte_count(logic [2:0] format, logic [4:0] kind, int length);
+    if (format[2])
+      return 0;
+    case (kind)
+      5'b00010, 5'b00100, 5'b00101: return (length == 1) ? 4 : 0;
+      5'b01100, 5'b01101: return (format[1] && (length == 1 || length == 2)) ? 4 * length : 0;
+      5'b01110: return (format[1] && (length == 2 || length == 4 || length == 8)) ? 2 * length : 0;
+      default: return 0;
+    endcase
+  endfunction
+
+  // addresses by place: the bank windows, CQ, no window, every data window, then with the
+  // configuration flag the registers, each preload region and an unused region
+  localparam int PLACES = 24;
+  localparam int PLACE_REGISTERS = 18;
+
+  function automatic logic [63:0] place_address(int place, output bit configuration, output bit registers);
+    logic [63:0] offsets [8] = '{'h000, 'h010, 'h018, 'h05C, 'h100, 'h108, 'h114, 'h2C8};
+    configuration = place >= PLACE_REGISTERS;
+    registers = place == PLACE_REGISTERS;
+    stim.draw();
+    case (place)
+      0: return SQ_BASE + 64'(stim.pick(0, 4096));
+      1: return LIST_BASE + 64'(216 * 64 + stim.pick(0, 2560));
+      2: return PAYLOAD_BASE + 64'(stim.pick(0, 256)) * 64'h1000 + 64'(stim.pick(1, 4096));
+      3: return CQ_BASE + 64'(stim.pick(0, 4096));
+      4: return UNMAPPED + 64'(stim.pick(0, 1 << 20));
+      5: return 64'h0000_7700_0000_0000 + 64'(stim.pick(0, 4096));
+      18: return offsets[stim.pick(0, 8)] + 64'(4 * stim.pick(1, 4));
+      19: return 64'(1 << 14) + 64'(stim.pick(0, 64 * 64));
+      20: return 64'(2 << 14) + 64'(216 * 64 + stim.pick(0, 2560));
+      21: return 64'(3 << 14) + 64'(stim.pick(0, 256 * 64));
+      22: return 64'(4 << 14) + 64'(stim.pick(0, 4096));
+      23: return {32'(stim.drawn[2]), 14'(stim.drawn[3]), 4'(5 + stim.pick(4, 11)), 14'(stim.drawn[5])};
+      default: begin
+        int c;
+        int entry;
+        c = place - 6;
+        entry = stim.pick(0, stim.entry_address[c].size());
+        return stim.entry_address[c][entry] + 64'(stim.pick(1, int'(stim.entry_length[c][entry] > 256 ? 256 : stim.entry_length[c][entry])));
+      end
+    endcase
+  endfunction
+
+  // a read of the line that a non-memory request with data addressed, which must still hold
+  // what the bank held before
+  function automatic void read_back(int place, logic [63:0] address);
+    case (place)
+      0, 1, 2: void'(stim.send_span({address[63:6], 6'd0}, 64, 0));
+      19: void'(stim.send_span(SQ_BASE + 64'(address[11:6]) * 64, 64, 0));
+      20: void'(stim.send_span(LIST_BASE + 64'(address[13:6]) * 64, 64, 0));
+      21: void'(stim.send_span(PAYLOAD_BASE + 64'(address[13:6]) * 64, 64, 0));
+      default: ;
+    endcase
+  endfunction
+
+  // one non-memory request of a legal form at a place, with random byte enables, and a read
+  // back of its line where it carries data
+  function automatic int unsupported_at(int form, int place, bit wide, int idle);
+    logic [4:0] kinds [9] = '{5'b00010, 5'b00010, 5'b00100, 5'b00100, 5'b00101, 5'b00101, 5'b01100, 5'b01101, 5'b01110};
+    logic [63:0] address;
+    logic [511:0] lines [$];
+    logic [2:0] format;
+    bit configuration;
+    bit registers;
+    int length;
+    int id;
+    address = place_address(place, configuration, registers);
+    format = {1'b0, form % 2 == 1 || form >= 6, wide || address[63:32] != 0};
+    stim.draw();
+    case (form)
+      6, 7: length = 1 + stim.pick(0, 2);
+      8: length = 2 << stim.pick(0, 3);
+      default: length = 1;
+    endcase
+
+    // zero payload at the registers, which would close windows if it were written
+    if (registers)
+      for (int k = 0; k < 3; k++)
+        lines.push_back('0);
+    id = stim.send_typed(format, kinds[form], length, address, 4'(stim.drawn[1]), 4'(stim.drawn[2]), configuration,
+                         lines, idle, stim.pick(3, 3));
+    if (format[1])
+      read_back(place, address);
+    return id;
+  endfunction
+
+  // SGL list whose three lines hold the same 8-byte block, so that reads of it return the
+  // three payload lines in turn, and a walk that moved the cursor would show
+  task automatic repeated_block_list(int c, int head, int payload);
+    stim.start_list();
+    for (int k = 0; k < 3; k++)
+      stim.place_block(head + k, 0, data_window(c) + 64'h2000, 8);
+    stim.end_list(c, head, payload);
+  endtask
+
+  // a reset of low edges, once the bench has seen rst_n fall
+  task automatic start_reset(int low);
+    longint earlier;
+    earlier = reset_low_edge;
+    reset_request = low;
+    while (reset_low_edge == earlier)
+      tick(1);
+  endtask
+
+  task automatic test_unsupported();
+    logic [63:0] address;
+    logic [511:0] lines [$];
+    int id;
+    int ids [$];
+    int latency;
+    int steps;
+    int expected;
+    int earlier;
+    int beats;
+    longint first;
+    string names [9] = '{"IORd", "IOWr", "CfgRd0", "CfgWr0", "CfgRd1", "CfgWr1", "FetchAdd", "Swap", "CAS"};
+    set_partner(64, 1024, 16, 16, 100, 4);
+    standard_setup();
+
+    // every Fmt and Type but memory requests, at the legal Lengths and those next to them
+    earlier = model.unsupported_count;
+    expected = 0;
+    for (int format = 0; format < 8; format++)
+      for (int kind = 1; kind < 32; kind++) begin
+        int lengths [10] = '{1, 2, 3, 4, 5, 7, 8, 9, 16, 0};
+        foreach (lengths[i]) begin
+          bit configuration;
+          bit registers;
+          int place;
+          stim.draw();
+          place = stim.pick(0, PLACES);
+          address = place_address(place, configuration, registers);
+          if (registers || stim.pick(1, 2) == 0) begin
+            lines.delete();
+            lines.push_back('0);
+            lines.push_back('0);
+          end
+          id = stim.send_typed(3'(format), 5'(kind), lengths[i], address, 4'(stim.drawn[2]), 4'(stim.drawn[3]),
+                               configuration || stim.pick(4, 4) == 0, lines, 0, stim.pick(5, 2));
+          lines.delete();
+          expected += table_byte_count(3'(format), 5'(kind), lengths[i] == 0 ? 1024 : lengths[i]) > 0;
+          if ((id > 0) != (table_byte_count(3'(format), 5'(kind), lengths[i] == 0 ? 1024 : lengths[i]) > 0))
+            bench_error($sformatf("Fmt %03b Type %05b Length %0d: taken as a request %0d", format, kind, lengths[i], id));
+        end
+        if (kind % 8 == 7)
+          wait_answered();
+      end
+    wait_quiet(3000);
+    read_back(0, SQ_BASE);
+    void'(stim.data_read_next(0, 64, 0));
+    wait_quiet(3000);
+    if (model.unsupported_count - earlier != expected || expected != 26)
+      bench_error($sformatf("%0d requests answered with UR, the table gives %0d of 26", model.unsupported_count - earlier,
+                            expected));
+    progress($sformatf("every Fmt and Type: %0d of %0d TLPs answered with UR, %0d dropped", expected,
+                       8 * 31 * 10, model.dropped_count));
+
+    // every legal form and Length, 3DW and 4DW, at every place, with the lines read back
+    earlier = model.unsupported_checked;
+    for (int place = 0; place < PLACES; place++) begin
+      for (int form = 0; form < 9; form++)
+        for (int wide = 0; wide < 2; wide++)
+          for (int repeat_count = 0; repeat_count < ((form == 8) ? 3 : (form >= 6) ? 2 : 1); repeat_count++)
+            void'(unsupported_at(form, place, wide, 0));
+      wait_answered();
+    end
+    wait_quiet(3000);
+    standard_contexts();
+    for (int c = 0; c < BENCH_CONTEXTS; c++)
+      void'(stim.data_read_next(c, 64, 0));
+    void'(stim.window_read(WINDOW_SQ, 64, 0));
+    wait_quiet(3000);
+    if (model.unsupported_checked - earlier != PLACES * 26)
+      bench_error($sformatf("%0d UR completions at every place, expected %0d", model.unsupported_checked - earlier,
+                            PLACES * 26));
+    progress("every form at every place");
+
+    // J1: address bits 6:2 set in the SQ window and in every data window, and a CfgRd0 with
+    // First BE 1100, each one Cpl UR with Lower Address 0
+    ids.delete();
+    ids.push_back(stim.send_typed(3'b010, 5'b01100, 1, SQ_BASE + 64'h48, 4'hF, 4'h0, 0, lines, 0, 0));
+    ids.push_back(stim.send_typed(3'b010, 5'b01110, 8, SQ_BASE + 64'h30, 4'hF, 4'hF, 0, lines, 0, 0));
+    ids.push_back(stim.send_typed(3'b000, 5'b00100, 1, SQ_BASE + 64'h7C, 4'hC, 4'h0, 0, lines, 0, 0));
+    ids.push_back(stim.send_typed(3'b001, 5'b00101, 1, SQ_BASE + 64'h44, 4'h2, 4'h0, 0, lines, 0, 0));
+    for (int c = 0; c < BENCH_CONTEXTS; c++) begin
+      address = {stim.entry_address[c][0][63:6], 6'd0};
+      ids.push_back(stim.send_typed(3'b011, 5'b01100, 1, address + 64'h48, 4'hF, 4'h0, 0, lines, 0, 0));
+      ids.push_back(stim.send_typed(3'b011, 5'b01110, 8, address + 64'h30, 4'hF, 4'hF, 0, lines, 0, 1));
+    end
+    wait_quiet(3000);
+    expect_unsupported(ids[0], "J1, FetchAdd at SQ offset 0x48", 4);
+    expect_unsupported(ids[1], "J1, CAS of Length 8 at SQ offset 0x30", 16);
+    expect_unsupported(ids[2], "J1, CfgRd0 with First BE 1100", 4);
+    expect_unsupported(ids[3], "J1, 4DW CfgRd1 with First BE 0010", 4);
+    for (int c = 0; c < BENCH_CONTEXTS; c++) begin
+      expect_unsupported(ids[4 + 2 * c], $sformatf("J1, FetchAdd in data window %0d", c), 4);
+      expect_unsupported(ids[5 + 2 * c], $sformatf("J1, CAS in data window %0d", c), 16);
+    end
+
+    // J1: the walk's cursor stays where the reads left it, so the three lines come in turn
+    // The window is below 4 GB, so that 3DW headers reach it.
+    stim.clear_list_image();
+    repeated_block_list(7, 190, 'h50);
+    stim.write_list_image();
+    wait_quiet(3000);
+    ids.delete();
+    for (int i = 0; i < 9; i++) begin
+      address = data_window(7) + 64'h2000;
+      ids.push_back(stim.send_span(address, 8, 0));
+      void'(stim.send_typed(3'b010, 5'b01100 + 5'(i % 2), 2, address + 64'(4 * (i % 16)), 4'hF, 4'hF, 0, lines, 0, 0));
+      void'(stim.send_typed(3'b010, 5'b01110, 4, address + 64'h34, 4'hF, 4'hF, 0, lines, 0, 0));
+      if (i % 3 == 2)
+        void'(stim.send_typed(3'b000, 5'b00010, 1, {32'h0, address[31:0]}, 4'hF, 4'h0, 1, lines, 0, 0));
+    end
+    wait_quiet(3000);
+    foreach (ids[i])
+      if (!line_of.exists(ids[i]) || line_of[ids[i]] != 'h50 + i % 3)
+        bench_error($sformatf("J1: read %0d of the repeated block from payload line 0x%02h, expected 0x%02h", i,
+                              line_of.exists(ids[i]) ? line_of[ids[i]] : -1, 'h50 + i % 3));
+    progress("J1, Lower Address 0 and no walk");
+
+    // a CAS whose operands cross into a second beat, with a gap before it, and requests
+    // right behind it
+    for (int i = 0; i < 8; i++) begin
+      address = (i % 2 == 0) ? SQ_BASE + 64'h30 + 64'(64 * i) : data_window(i) + 64'h2038;
+      id = stim.send_typed(3'b011, 5'b01110, 8, address, 4'hF, 4'hF, i % 4 == 3, lines, 0, i);
+      void'(stim.window_read(WINDOW_SQ, 64, 0));
+      void'(stim.send_typed(3'b010, 5'b01100, 2, SQ_BASE + 64'h3C + 64'(64 * i), 4'hF, 4'hF, 0, lines, 0, i % 3));
+      stim.send_random_write(0, SQ_BASE + 64'(64 * i), 64, 0);
+      read_back(0, SQ_BASE + 64'(64 * i));
+      wait_answered();
+      expect_unsupported(id, "CAS across two beats", 16);
+    end
+    wait_quiet(3000);
+    progress("CAS across two beats");
+
+    // headers of these requests in later beats and in stray beats are ignored
+    for (int i = 0; i < 6; i++) begin
+      logic [127:0] header;
+      header = request_header(0, SQ_BASE + 64'h40, 1, 4'hF, 4'h0, 10'(400 + i), 16'h0100, 3'd0, 3'd0);
+      header[31:24] = (i % 3 == 0) ? 8'b000_00100 : (i % 3 == 1) ? 8'b000_00010 : 8'b010_01100;
+      stim.send_random_write(0, SQ_BASE + 64'(64 * i + 32), 64, 0);
+      stim.rx_queue[stim.rx_queue.size() - 1].user[127:0] = header;
+      void'(stim.send_typed(3'b010, 5'b01110, 8, SQ_BASE + 64'h30, 4'hF, 4'hF, i % 2, lines, 0, 0));
+      stim.rx_queue[stim.rx_queue.size() - 1].user[127:0] = header;
+      stim.push_beat(stim.random_line(), 16'h1, {1'(i % 2), 1'b0, header}, 1, 0);
+      read_back(0, SQ_BASE + 64'(64 * i));
+    end
+    wait_quiet(3000);
+    progress("headers in later beats");
+
+    // malformed cases that are not checked: 4DW I/O and configuration headers, TC other
+    // than 0, AtomicOps at unaligned addresses
+    ids.delete();
+    for (int i = 0; i < 6; i++) begin
+      logic [4:0] kind;
+      kind = (i % 3 == 0) ? 5'b00010 : (i % 3 == 1) ? 5'b00100 : 5'b00101;
+      ids.push_back(stim.send_typed({1'b0, i >= 3, 1'b1}, kind, 1, UNMAPPED + 64'(4 * i), 4'hF, 4'h0, 0, lines, 0, 0));
+    end
+    ids.push_back(stim.send_typed(3'b010, 5'b01100, 2, SQ_BASE + 64'h4, 4'hF, 4'hF, 0, lines, 0, 0));
+    ids.push_back(stim.send_typed(3'b011, 5'b01101, 2, SQ_BASE + 64'h1C, 4'hF, 4'hF, 0, lines, 0, 0));
+    ids.push_back(stim.send_typed(3'b010, 5'b01110, 8, SQ_BASE + 64'h8, 4'hF, 4'hF, 0, lines, 0, 0));
+    ids.push_back(stim.send_typed(3'b010, 5'b01110, 4, SQ_BASE + 64'h3C, 4'hF, 4'hF, 0, lines, 0, 0));
+    wait_quiet(3000);
+    foreach (ids[i])
+      expect_unsupported(ids[i], $sformatf("malformed case %0d", i), (i < 6) ? 4 : (i < 8) ? 8 : (i == 8) ? 16 : 8);
+    progress("malformed cases not checked");
+
+    // latency of each form alone, against a read that matches no window
+    id = stim.send_span(UNMAPPED + 64'h40, 8, 0);
+    serial_read(id, expected, steps);
+    for (int form = 0; form < 9; form++) begin
+      id = unsupported_at(form, form % 6, form % 2, 0);
+      serial_read(id, latency, steps);
+      $display("[%0d] latency: %s, %0d edges, %0d for a read of no window", cycle, names[form], latency, expected);
+      if (latency > 10 || latency != expected)
+        bench_error($sformatf("%s: first completion after %0d edges, a read of no window after %0d", names[form],
+                              latency, expected));
+      wait_quiet(500);
+    end
+    progress("latency");
+
+    // one TX slot each: window reads and UR requests alternating leave one beat per cycle
+    for (int t = 0; t < 4; t++)
+      credit_unlimited[t] = 1;
+    wait_quiet(500);
+    beats = completion_beats;
+    first = 0;
+    for (int i = 0; i < 40; i++) begin
+      void'(stim.send_span(SQ_BASE + 64'(64 * (i % 60)), 256, 0));
+      void'(unsupported_at(i % 9, i % 6, i % 2, 0));
+    end
+    while (stim.rx_queue.size() > 0 || model.expected.size() > 0) begin
+      tick(1);
+      if (first == 0 && completion_beats > beats)
+        first = tx_last_transfer;
+    end
+    progress($sformatf("%0d completion beats from edge %0d to %0d", completion_beats - beats, first, tx_last_transfer));
+    if (tx_last_transfer - first + 1 != completion_beats - beats)
+      bench_error($sformatf("%0d completion beats took %0d edges with UR requests among window reads",
+                            completion_beats - beats, tx_last_transfer - first + 1));
+    for (int t = 0; t < 4; t++)
+      credit_unlimited[t] = 0;
+    wait_quiet(2000);
+
+    // no completion data credit needed, and none taken, with no read back behind them
+    partner_hold = 1;
+    credit_capacity[CREDIT_CPLD] = credit_outstanding[CREDIT_CPLD];
+    beats = completion_beats;
+    for (int i = 0; i < 8; i++)
+      void'(unsupported_at(i % 9, 3 + i % 3, 0, 0));
+    tick(40);
+    if (completion_beats - beats != 8)
+      bench_error($sformatf("%0d of 8 UR completions left with no completion data credit", completion_beats - beats));
+
+    // behind a read that waits for data credit, in RX order
+    beats = completion_beats;
+    void'(stim.window_read(WINDOW_SQ, 64, 0));
+    void'(unsupported_at(6, 0, 0, 0));
+    tick(40);
+    if (completion_beats != beats)
+      bench_error($sformatf("%0d beats passed a read that waits for completion data credit", completion_beats - beats));
+    credit_capacity[CREDIT_CPLD] = 1024;
+    partner_hold = 0;
+    wait_quiet(2000);
+
+    // one completion header credit each, returned one at a time
+    partner_hold = 1;
+    credit_capacity[CREDIT_CPLH] = credit_outstanding[CREDIT_CPLH];
+    beats = completion_beats;
+    void'(unsupported_at(2, 4, 0, 0));
+    void'(stim.window_read(WINDOW_PAYLOAD, 64, 0));
+    void'(unsupported_at(8, 4, 1, 0));
+    void'(unsupported_at(0, 3, 0, 0));
+    tick(30);
+    for (int k = 0; k < 5; k++) begin
+      if (completion_beats - beats != k)
+        bench_error($sformatf("%0d completions left on %0d returned header credits", completion_beats - beats, k));
+      if (k < 4)
+        credit_capacity[CREDIT_CPLH]++;
+      tick(20);
+    end
+    credit_capacity[CREDIT_CPLH] = 64;
+    partner_hold = 0;
+    wait_quiet(2000);
+    progress("completion credits");
+
+    // back to back with reads and writes of every kind, then under TX backpressure, RX gaps
+    // and tight credits
+    for (int round = 0; round < 3; round++) begin
+      if (round > 0) begin
+        tx_mode = (round == 1) ? TX_TOGGLE : TX_RANDOM;
+        tx_ready_pct = 60;
+        rx_gap_pct = 10;
+        set_partner(4, 24, 2, 2, 60, 10);
+      end
+      for (int i = 0; i < 120; i++) begin
+        stim.draw();
+        case (stim.pick(0, 12))
+          0, 1, 2, 3: void'(unsupported_at(stim.pick(1, 9), stim.pick(2, PLACES), stim.pick(3, 2), 0));
+          4: void'(stim.window_read(stim.pick(1, 3), 1 + stim.pick(2, 300), 0));
+          5: void'(stim.data_read_next(stim.pick(1, BENCH_CONTEXTS), 1 + stim.pick(2, 256), 0));
+          6: stim.send_random_write(0, SQ_BASE + 64'(stim.pick(1, 4000)), 1 + stim.pick(2, 130), 0);
+          7: stim.send_random_write(0, PAYLOAD_BASE + 64'(stim.pick(1, 1 << 20)), 1 + stim.pick(2, 200), 0);
+          8: stim.send_random_write(0, LIST_BASE + 64'(216 * 64 + stim.pick(1, 2400)), 1 + stim.pick(2, 100), 0);
+          9: stim.cq_post_next(1 + stim.pick(1, 3), 0);
+          10: stim.send_random_write(1, 64'((1 + stim.pick(1, 3)) << 14) + 64'(216 * 64 + stim.pick(2, 2000)),
+                                     1 + stim.pick(3, 100), 0);
+          default: void'(stim.send_span(UNMAPPED + 64'(stim.pick(1, 4096)), 1 + stim.pick(2, 64), 0));
+        endcase
+      end
+      wait_quiet(5000);
+      progress($sformatf("mixed traffic, round %0d", round));
+    end
+    tx_mode = TX_READY;
+    rx_gap_pct = 0;
+    set_partner(64, 1024, 16, 16, 100, 4);
+    cq_head_check("mixed traffic");
+
+    // reset in mid-traffic, a UR request in the first cycle after reset, and a CAS whose
+    // second beat arrives after a reset
+    tx_mode = TX_RANDOM;
+    tx_ready_pct = 70;
+    for (int i = 0; i < 40; i++) begin
+      void'(unsupported_at(i % 9, i % PLACES, i % 2, 0));
+      void'(stim.window_read(i % 3, 128, 0));
+    end
+    tick(30);
+    progress($sformatf("reset with %0d RX beats and %0d TX beats waiting", stim.rx_queue.size(), model.expected.size()));
+    start_reset(2);
+    wait_reset_over();
+    check_first_transfer("UR traffic at reset");
+    tx_mode = TX_READY;
+    wait_quiet(3000);
+    start_reset(2);
+    id = stim.send_typed(3'b000, 5'b00100, 1, SQ_BASE + 64'h64, 4'h3, 4'h0, 0, lines, 0, 0);
+    void'(stim.send_span(UNMAPPED, 4, 0));
+    wait_reset_over();
+    check_first_transfer("UR request after reset");
+    wait_quiet(2000);
+    expect_unsupported(id, "CfgRd0 in the first cycle after reset", 4);
+    standard_setup_registers();
+    wait_quiet(2000);
+    id = stim.send_typed(3'b010, 5'b01110, 8, SQ_BASE + 64'h30, 4'hF, 4'hF, 0, lines, 0, 40);
+    while (stim.rx_queue.size() > 1)
+      tick(1);
+    tick(2);
+    start_reset(2);
+    wait_reset_over();
+    standard_setup_registers();
+    void'(stim.send_typed(3'b010, 5'b01101, 1, SQ_BASE + 64'h10, 4'hF, 4'h0, 0, lines, 0, 0));
+    void'(stim.window_read(WINDOW_SQ, 64, 0));
+    wait_quiet(3000);
+    if (stim.rx_queue.size() != 0)
+      bench_error("RX beats left over after the reset");
+    progress("resets");
+  endtask
