// Tag ring and bank issue

module hmr_tag_tracker
  import hmr_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,

  // resolved reads
  input  logic rd_valid,
  output logic rd_ready,
  input  read_entry_t rd_entry,
  input  logic [6:0] rd_fail_chunk,

  // issue hold-offs
  input  logic stall,
  input  logic [2:0] write_pending,

  // walker access to the LIST bank
  input  logic list_req,
  input  logic [7:0] list_line,
  output logic list_grant,

  // doorbell slot
  input  logic doorbell_request,
  input  logic [15:0] doorbell_head,
  output logic doorbell_grant,

  // bank reads
  output logic [2:0] bank_read_enable,
  output logic [7:0] bank_read_line,
  output logic [7:0] list_read_line,

  // issued beat
  output logic beat_valid,
  output issue_beat_t beat
);

  localparam int PREFETCH_DEPTH = 3;
  localparam int RING_SLOTS = 512;
  localparam int LATE_DEPTH = 4;

  // read at the head of the issue order
  logic current_valid;
  read_entry_t current_entry;
  logic current_first;
  logic [12:0] current_span;
  logic current_lower_bit;

  // prefetch queue between ring and head
  read_entry_t prefetch [PREFETCH_DEPTH];
  logic [1:0] prefetch_count;

  // ring state
  logic [9:0] ring_count;
  logic [8:0] ring_read_pointer;
  logic [8:0] ring_write_pointer;
  logic ring_write_valid;
  read_entry_t ring_write_entry;
  logic ring_read_pending;
  logic [1:0] ring_read_file;
  logic [63:0] ring_read_data [4];
  read_entry_t ring_entry;

  logic accept;
  logic order_empty;
  logic [12:0] incoming_span;
  logic [12:0] prefetch_span;
  logic incoming_to_head;
  logic incoming_to_current;
  logic incoming_to_prefetch;
  logic incoming_to_ring;

  logic head_valid;
  read_entry_t head_entry;
  logic head_first;
  logic [12:0] head_span;
  logic head_lower_bit;
  logic head_failed;
  logic head_last;
  logic head_bank_free;
  logic [3:0] pending_by_bank;

  logic boundary;
  logic doorbell_take;
  logic issue;
  logic list_for_issue;

  logic prefetch_pop;
  logic prefetch_push;
  read_entry_t prefetch_push_entry;
  logic [1:0] prefetch_push_index;
  logic ring_read_launch;
  logic [9:0] ring_count_next;

  // spans of the failed chunks of reads that fail after their first chunk, in issue order
  // The span that remains at the failed chunk is kept, so that the head compares it with its
  // own remaining span and needs no chunk counter.
  logic [6:0] late_span [LATE_DEPTH];
  logic [1:0] late_write_pointer;
  logic [1:0] late_read_pointer;
  logic [2:0] late_count;
  logic [2:0] late_count_next;
  logic late_push;
  logic late_pop;
  logic head_fails_now;

  // Span from the first chunk's line start to the read's end
  assign incoming_span = {7'd0, rd_entry.first_address[5:0]} + {rd_entry.byte_count == 12'd0, rd_entry.byte_count};
  assign prefetch_span = {7'd0, prefetch[0].first_address[5:0]} + {prefetch[0].byte_count == 12'd0, prefetch[0].byte_count};

  // Route an accepted read behind everything older
  assign accept = rd_valid & rd_ready;
  assign order_empty = (prefetch_count == 2'd0) & (ring_count == 10'd0) & ~ring_write_valid & ~ring_read_pending;
  assign incoming_to_head = accept & ~current_valid & order_empty;

  // Select the head, the incoming read when nothing else waits
  always_comb begin
    if (current_valid) begin
      head_valid = 1'b1;
      head_entry = current_entry;
      head_first = current_first;
      head_span = current_span;
      head_lower_bit = current_lower_bit;
    end else begin
      head_valid = incoming_to_head;
      head_entry = rd_entry;
      head_first = 1'b1;
      head_span = incoming_span;
      head_lower_bit = rd_entry.first_address[6];
    end
  end

  // A later chunk of the head read is its failed chunk when the remaining span matches.
  assign head_fails_now = current_valid & ~current_first & current_entry.fails_late
                          & (current_span[12:6] == late_span[late_read_pointer]);
  assign head_failed = (head_entry.bank == BANK_FAILED) | head_fails_now;
  assign head_last = head_failed | (head_span <= 13'd64);
  assign pending_by_bank = {1'b0, write_pending};
  assign head_bank_free = ~pending_by_bank[head_entry.bank];

  // Doorbell takes the slot between two reads
  assign boundary = ~current_valid | current_first;
  assign doorbell_take = doorbell_request & ~stall & boundary;
  assign doorbell_grant = doorbell_take;

  // Issue one chunk
  assign issue = head_valid & ~stall & ~doorbell_take & head_bank_free;

  // Drive the bank ports, walker last.
  // The grant follows rd_valid in the same cycle, so the walker must not make rd_valid depend on it.
  assign list_for_issue = issue & (head_entry.bank == BANK_LIST);
  assign list_grant = list_req & ~write_pending[BANK_LIST] & ~list_for_issue;
  assign bank_read_enable[BANK_SQ] = issue & (head_entry.bank == BANK_SQ);
  assign bank_read_enable[BANK_LIST] = list_for_issue | list_grant;
  assign bank_read_enable[BANK_PAYLOAD] = issue & (head_entry.bank == BANK_PAYLOAD);
  assign bank_read_line = head_entry.line;
  assign list_read_line = list_for_issue ? head_entry.line : list_line;

  // Register the issued beat
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue | doorbell_take;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat <= '0;
    end else if (doorbell_take) begin
      beat <= '0;
      beat.kind <= BEAT_DOORBELL;
      beat.requester_id <= doorbell_head;
      beat.bank <= BANK_FAILED;
    end else if (issue) begin
      beat.kind <= head_failed ? BEAT_FAILED : BEAT_DATA;
      beat.requester_id <= head_entry.requester_id;
      beat.tag <= head_entry.tag;
      beat.traffic_class <= head_entry.traffic_class;
      beat.attributes <= head_entry.attributes;
      beat.status <= head_failed ? ((head_entry.line[0] | head_fails_now) ? STATUS_CA : STATUS_UR) : STATUS_SC;
      beat.bank <= head_entry.bank;
      beat.start <= head_first ? head_entry.first_address[5:0] : 6'd0;
      beat.span <= head_span;
      beat.lower_address <= head_first ? head_entry.first_address : {head_lower_bit & ~head_fails_now, 6'd0};
    end
  end

  // Decide where the incoming read goes
  assign incoming_to_current = accept & current_valid & issue & head_last & order_empty;
  assign incoming_to_prefetch = accept & ~incoming_to_head & ~incoming_to_current & (ring_count == 10'd0) & ~ring_write_valid & ~ring_read_pending & (prefetch_count < 2'(PREFETCH_DEPTH));
  assign incoming_to_ring = accept & ~incoming_to_head & ~incoming_to_current & ~incoming_to_prefetch;
  assign prefetch_pop = (prefetch_count != 2'd0) & (~current_valid | (issue & head_last));

  // Advance the head read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      current_entry <= '0;
      current_first <= 1'b0;
      current_span <= 13'd0;
      current_lower_bit <= 1'b0;
    end else if (issue & ~head_last) begin
      current_valid <= 1'b1;
      current_entry <= head_entry;
      current_entry.line <= head_entry.line + 8'd1;
      current_first <= 1'b0;
      current_span <= head_span - 13'd64;
      current_lower_bit <= ~head_lower_bit;
    end else if (prefetch_pop) begin
      current_valid <= 1'b1;
      current_entry <= prefetch[0];
      current_first <= 1'b1;
      current_span <= prefetch_span;
      current_lower_bit <= prefetch[0].first_address[6];
    end else if (incoming_to_current | (incoming_to_head & ~issue)) begin
      current_valid <= 1'b1;
      current_entry <= rd_entry;
      current_first <= 1'b1;
      current_span <= incoming_span;
      current_lower_bit <= rd_entry.first_address[6];
    end else if (issue) begin
      current_valid <= 1'b0;
    end
  end

  // Fill the prefetch queue from the ring or directly
  assign prefetch_push = ring_read_pending | incoming_to_prefetch;
  assign prefetch_push_entry = ring_read_pending ? ring_entry : rd_entry;
  assign prefetch_push_index = prefetch_count - {1'b0, prefetch_pop};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count - {1'b0, prefetch_pop} + {1'b0, prefetch_push};
    end
  end

  for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_prefetch
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        prefetch[slot] <= '0;
      end else if (prefetch_push && prefetch_push_index == 2'(slot)) begin
        prefetch[slot] <= prefetch_push_entry;
      end else if (prefetch_pop) begin
        if (slot < PREFETCH_DEPTH - 1) begin
          prefetch[slot] <= prefetch[(slot + 1) % PREFETCH_DEPTH];
        end
      end
    end
  end

  // Read the ring ahead while the prefetch queue has room
  assign ring_read_launch = (ring_count != 10'd0) & ({1'b0, prefetch_count} + {2'd0, ring_read_pending} < 3'(PREFETCH_DEPTH));
  assign ring_count_next = ring_count + {9'd0, ring_write_valid} - {9'd0, ring_read_launch};
  assign ring_entry = ring_read_data[ring_read_file][READ_ENTRY_BITS-1:0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_count <= 10'd0;
      ring_read_pointer <= 9'd0;
      ring_write_pointer <= 9'd0;
      ring_read_pending <= 1'b0;
      ring_read_file <= 2'd0;
      ring_write_valid <= 1'b0;
      ring_write_entry <= '0;
      rd_ready <= 1'b0;
    end else begin
      ring_count <= ring_count_next;
      ring_read_pointer <= ring_read_pointer + {8'd0, ring_read_launch};
      ring_write_pointer <= ring_write_pointer + {8'd0, ring_write_valid};
      ring_read_pending <= ring_read_launch;
      ring_read_file <= ring_read_pointer[1:0];
      ring_write_valid <= incoming_to_ring;
      if (incoming_to_ring) begin
        ring_write_entry <= rd_entry;
      end
      rd_ready <= ring_count_next + {9'd0, incoming_to_ring} < 10'(RING_SLOTS) && late_count < 3'(LATE_DEPTH - 1);
    end
  end

  // Queue the failed chunk of each read that fails after its first chunk.
  // rd_ready falls in the cycle after the queue holds three, so that it comes from registers
  // alone, and the fourth entry takes a read accepted in that cycle.
  assign late_push = accept & rd_entry.fails_late;
  assign late_pop = issue & head_fails_now;
  assign late_count_next = late_count + {2'd0, late_push} - {2'd0, late_pop};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      late_count <= 3'd0;
      late_write_pointer <= 2'd0;
      late_read_pointer <= 2'd0;
    end else begin
      late_count <= late_count_next;
      late_write_pointer <= late_write_pointer + {1'b0, late_push};
      late_read_pointer <= late_read_pointer + {1'b0, late_pop};
    end
  end

  for (genvar slot = 0; slot < LATE_DEPTH; slot++) begin : g_late
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        late_span[slot] <= 7'd0;
      end else if (late_push && late_write_pointer == 2'(slot)) begin
        late_span[slot] <= incoming_span[12:6] - rd_fail_chunk;
      end
    end
  end

  // Keep slot s in file s mod 4, row s / 4.
  // A ring write and a ring read never meet on one row, because the written slot lies
  // ring_count slots past the read slot and the count is 1 to 511 whenever both happen.
  for (genvar file = 0; file < 4; file++) begin : g_file
    hmr_sram_2p u_ring (
      .clock(clock),
      .scan_enable(scan_enable),
      .read_enable(ring_read_launch && ring_read_pointer[1:0] == 2'(file)),
      .read_address(ring_read_pointer[8:2]),
      .read_data(ring_read_data[file]),
      .write_enable(ring_write_valid && ring_write_pointer[1:0] == 2'(file)),
      .write_address(ring_write_pointer[8:2]),
      .write_data({{(64 - READ_ENTRY_BITS){1'b0}}, ring_write_entry})
    );
  end

endmodule
