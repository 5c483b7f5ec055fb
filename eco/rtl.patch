--- a/rtl/hmr_classifier.sv
+++ b/rtl/hmr_classifier.sv
@@ -98,6 +98,7 @@
   logic [12:0] byte_count;
   logic is_read;
   logic is_write;
+  logic windows_open;
 
   logic sq_hit;
   logic list_hit;
@@ -196,15 +197,21 @@
     end
   end
 
+  // Close the bank and data windows to an unsupported request, which RX marks as a read and
+  // a register access, so that it fails as a read of no window. The gate is on the window
+  // enables, not on the match, to keep it off the address path. A register write is routed
+  // before the windows and does not see it.
+  assign windows_open = !beat_is_register;
+
   // match windows
-  assign sq_hit = window_match(first_byte[63:6], sq_base, sq_enable, sq_size);
-  assign list_hit = window_match(first_byte[63:6], list_base, list_enable, list_size);
-  assign payload_hit = window_match(first_byte[63:6], payload_base, payload_enable, payload_size);
+  assign sq_hit = window_match(first_byte[63:6], sq_base, sq_enable && windows_open, sq_size);
+  assign list_hit = window_match(first_byte[63:6], list_base, list_enable && windows_open, list_size);
+  assign payload_hit = window_match(first_byte[63:6], payload_base, payload_enable && windows_open, payload_size);
   assign cq_hit = window_match(first_byte[63:6], cq_base, cq_enable, cq_window_size);
 
   always_comb begin
     for (int c = 0; c < N_CONTEXTS; c++) begin
-      data_hit[c] = window_match(first_byte[63:6], data_base[c], data_enable[c], data_size[c]);
+      data_hit[c] = window_match(first_byte[63:6], data_base[c], data_enable[c] && windows_open, data_size[c]);
     end
     data_first = '0;
     for (int c = N_CONTEXTS - 1; c >= 0; c--) begin
--- a/rtl/hmr_rx_port.sv
+++ b/rtl/hmr_rx_port.sv
@@ -40,6 +40,13 @@
   logic [2:0] format;
   logic supported;
   logic [3:0] region;
+  logic [4:0] request_type;
+  logic [9:0] length;
+  logic io_or_config;
+  logic fetch_add_or_swap;
+  logic compare_swap;
+  logic unsupported;
+  logic [129:0] request_user;
 
   logic transfer;
   logic push;
@@ -60,7 +67,7 @@
   end
 
   // drop the header bits that RX ignores (LN, TH, TD, EP, AT and address bits 1:0)
-  assign user_kept = {rx_tuser[129:98], rx_tuser[95:18], rx_tuser[13:12], rx_tuser[9:0]};
+  assign user_kept = {request_user[129:98], request_user[95:18], request_user[13:12], request_user[9:0]};
 
   // classify the start beat on entry
   // The kind of a TLP is decoded before the slot register, so the classifier's hold and
@@ -69,8 +76,39 @@
   assign supported = rx_tuser[128] && rx_tuser[28:24] == 5'b00000 && !format[2];
   assign region = format[0] ? rx_tuser[113:110] : rx_tuser[81:78];
 
-  assign header_in = {user_kept, rx_tlast, supported && !format[1], supported && format[1],
-                       supported && format[1] && rx_tuser[129] && region == 4'd0};
+  // decode the non-posted requests that get Unsupported Request
+  assign request_type = rx_tuser[28:24];
+  assign length = rx_tuser[9:0];
+  assign io_or_config = !format[2] && (request_type == 5'b00010 || request_type[4:1] == 4'b0010) && length == 10'd1;
+  assign fetch_add_or_swap = format[2:1] == 2'b01 && request_type[4:1] == 4'b0110 && (length == 10'd1 || length == 10'd2);
+  assign compare_swap = format[2:1] == 2'b01 && request_type == 5'b01110
+                        && (length == 10'd2 || length == 10'd4 || length == 10'd8);
+  assign unsupported = rx_tuser[128] && (io_or_config || fetch_add_or_swap || compare_swap);
+
+  // Rewrite the header of a TLP whose Type is not a memory request, so that the classifier's
+  // read of an unsupported request gives Lower Address 0 and the Byte Count of its completion,
+  // because the head register keeps no Type bits. Bits 6:2 of header dwords 2 and 3 go to 0,
+  // which clears address bits 6:2 in either header form, First BE gets bits 0 and 3 and Last BE
+  // bit 3, and a CAS, whose operands are half its length, takes half its length. Only Type bits 3 to 1 are decoded for this, to keep the decode short on the RX
+  // inputs, so the rewrite also reaches TLPs that are dropped, whose headers are never read.
+  always_comb begin
+    request_user = rx_tuser;
+    if (request_type[3:1] != 3'b000) begin
+      request_user[70:66] = 5'd0;
+      request_user[102:98] = 5'd0;
+      request_user[32] = 1'b1;
+      request_user[35] = 1'b1;
+      request_user[39] = 1'b1;
+    end
+    if (request_type[3] && request_type[1]) begin
+      request_user[3:0] = {1'b0, rx_tuser[3:1]};
+    end
+  end
+
+  // Mark an unsupported request both as a read and as a register access. The register bit
+  // writes nothing without the write bit, and it tells the classifier to close every window.
+  assign header_in = {user_kept, rx_tlast, (supported && !format[1]) || unsupported, supported && format[1],
+                       (supported && format[1] && rx_tuser[129] && region == 4'd0) || unsupported};
 
   // store beats in two slots
   always_ff @(posedge core_clk) begin
