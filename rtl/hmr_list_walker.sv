// List walker

module hmr_list_walker
  import hmr_pkg::*;
#(
  parameter int N_CONTEXTS = 8,
  localparam int CONTEXT_BITS = $clog2(N_CONTEXTS)
) (
  input  logic                          core_clk,
  input  logic                          leaf_rst_n,

  input  logic                          read_valid,
  output logic                          read_ready,
  input  read_entry_t                   read_entry,
  input  logic                          read_walk,
  input  logic [CONTEXT_BITS-1:0]       read_context,
  input  logic [N_CONTEXTS-1:0]         read_context_select,
  input  logic [63:0]                   read_address,

  input  logic [5:0]                    list_size,
  input  logic [N_CONTEXTS-1:0]         data_sgl,
  input  logic [N_CONTEXTS-1:0][3:0]    page_shift,
  input  logic [N_CONTEXTS-1:0][7:0]    list_head,
  input  logic [N_CONTEXTS-1:0][7:0]    payload_line_base,
  input  logic [N_CONTEXTS-1:0][15:0]   entry_count,
  input  logic [N_CONTEXTS-1:0]         cursor_reset,

  output logic                          list_req,
  output logic [7:0]                    list_line,
  input  logic                          list_grant,
  input  logic [511:0]                  list_rdata,

  output logic                          rd_valid,
  input  logic                          rd_ready,
  output read_entry_t                   rd_entry,
  output logic [6:0]                    rd_fail_chunk
);

  localparam int QUEUE_DEPTH = 4;

  // read queue, kept until a read leaves
  // The first address of an entry is rebuilt from the stored address, so it is not kept twice.
  typedef struct packed {
    logic [15:0] requester_id;
    logic [9:0] tag;
    logic [2:0] traffic_class;
    logic [2:0] attributes;
    logic [11:0] byte_count;
    logic [1:0] bank;
    logic [7:0] line;
  } queued_read_t;

  queued_read_t queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_walk;
  logic [CONTEXT_BITS-1:0] queue_context [QUEUE_DEPTH];
  logic [N_CONTEXTS-1:0] queue_context_select [QUEUE_DEPTH];
  logic [63:0] queue_address [QUEUE_DEPTH];
  logic [2:0] tail_q;
  logic [2:0] issue_q;
  logic [2:0] retire_q;

  // context cursors
  logic [N_CONTEXTS-1:0][7:0] cursor_line_q;
  logic [N_CONTEXTS-1:0][15:0] cursor_remaining_q;
  logic [N_CONTEXTS-1:0][7:0] cursor_lines_q;

  // stored ends, written with the cursor
  logic [N_CONTEXTS-1:0][63:0] stored_end_q;
  logic [N_CONTEXTS-1:0] stored_end_valid_q;

  // walk issue stage
  logic a_valid_q;
  logic a_walk_q;
  logic [CONTEXT_BITS-1:0] a_context_q;
  logic [7:0] a_line_q;
  logic [15:0] a_remaining_q;
  logic [7:0] a_lines_q;
  logic [7:0] a_start_q;
  logic [7:0] a_steps_q;
  logic a_write_q;
  logic [63:0] a_address_q;
  logic a_sgl_q;
  logic [3:0] a_page_shift_q;
  queued_read_t a_entry_q;
  logic [7:0] a_payload_base_q;
  logic a_run_q;
  logic [63:0] a_end_q;
  logic a_end_valid_q;

  // walk resolve stage
  logic b_valid_q;
  logic b_walk_q;
  logic [CONTEXT_BITS-1:0] b_context_q;
  logic [7:0] b_line_q;
  logic [15:0] b_remaining_q;
  logic [7:0] b_lines_q;
  logic [7:0] b_start_q;
  logic [7:0] b_steps_q;
  logic b_write_q;
  logic [7:0] b_hit_q;
  logic [3:0] b_hit_pair_q;
  logic b_hit_low_q;
  logic b_any_hit_q;
  logic [7:0] b_over_q;
  logic [7:0] b_ends_q;
  logic [7:0] b_last_data_q;
  logic [7:0][7:0] b_candidate_q;
  logic [7:0] b_next_line_q;
  logic [7:0][7:0] b_entry_lines_q;
  logic [7:0] b_entry_counted_q;
  logic b_sgl_q;
  logic [7:0] b_line_lines;
  logic [7:0] b_lines_shared;
  logic [3:0] b_line_entries_q;
  logic b_list_end_q;
  logic b_returned_q;
  queued_read_t b_entry_q;
  logic [63:0] b_address_q;
  logic [15:0] b_next_remaining;
  logic [7:0] b_next_lines;
  logic b_run_q;
  logic b_last_step_q;
  logic [3:0] b_cross_q;
  logic b_run_ends_q;
  logic b_end_aligned_q;
  logic [3:0] b_pass_q;
  logic [3:0] b_cover_q;
  logic [3:0] b_fits_q;
  logic [3:0] b_share_q;
  logic b_first_share_q;
  logic [4:0][6:0] b_run_end_q;
  logic b_carried_chunk0_q;
  logic [63:0] b_end_q;
  logic b_end_valid_q;

  // context fields, 0 for a context number past N_CONTEXTS
  logic a_context_known;
  logic b_context_known;
  logic head_context_known;

  // queue fill
  logic [2:0] queue_count;
  logic queue_push;

  assign queue_count = tail_q - retire_q;
  assign read_ready = queue_count != 3'(QUEUE_DEPTH);
  assign queue_push = read_valid && read_ready;

  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_entry[i] <= '0;
        queue_context[i] <= '0;
        queue_context_select[i] <= '0;
        queue_address[i] <= '0;
      end
      queue_walk <= '0;
    end else if (queue_push) begin
      queue_entry[tail_q[1:0]].requester_id <= read_entry.requester_id;
      queue_entry[tail_q[1:0]].tag <= read_entry.tag;
      queue_entry[tail_q[1:0]].traffic_class <= read_entry.traffic_class;
      queue_entry[tail_q[1:0]].attributes <= read_entry.attributes;
      queue_entry[tail_q[1:0]].byte_count <= read_entry.byte_count;
      queue_entry[tail_q[1:0]].bank <= read_entry.bank;
      queue_entry[tail_q[1:0]].line <= read_entry.line;
      queue_walk[tail_q[1:0]] <= read_walk;
      queue_context[tail_q[1:0]] <= read_context;
      queue_context_select[tail_q[1:0]] <= read_context_select;
      queue_address[tail_q[1:0]] <= read_address;
    end
  end

  // resolve the LIST line per entry

  logic [63:0] resolve_address;
  logic [63:0] resolve_last_byte;
  logic [63:0] page_low_mask;
  logic [7:0] list_line_mask;
  logic [7:0] resolve_head;
  logic [7:0][63:0] qword;
  logic [7:0] at_or_above;
  logic [7:0][7:0] start_line_inverse;

  logic [7:0] page_hit;
  logic [7:0] page_at_or_above;
  logic [7:0] page_same;
  logic [7:0][7:0] page_lines;
  logic page_cross;
  logic page_end;
  logic page_chain;
  logic [7:0] page_data;
  logic [7:0][8:0][7:0] page_operand;
  logic [7:0] resolve_base;

  logic [3:0][31:0] block_length;
  logic [3:0][3:0] block_type;
  logic [3:0] block_chain;
  logic [3:0] block_valid;
  logic [3:0] block_data_type;
  logic [3:0][2:0] block_before;
  logic [3:0] block_data;
  logic [3:0] block_hit;
  logic [3:0] block_over;
  logic [3:0] block_ends;
  logic [3:0][7:0] block_lines;
  logic [3:0][8:0][7:0] block_operand;
  logic [3:0][5:0] block_late;
  logic [3:0] block_start_lines;
  logic [3:0] block_end_lines;
  logic [3:0][7:0] block_high_lines;
  logic [3:0][1:0] block_low_lines;
  logic block_chained;
  logic [7:0] block_chain_line;
  logic [2:0] block_type_count;

  logic [7:0] resolve_hit;
  logic [7:0] resolve_over;
  logic [7:0] resolve_ends;
  logic [7:0] resolve_data;
  logic [7:0] resolve_last_data;
  logic [7:0][7:0] resolve_candidate;
  logic resolve_list_end;
  logic resolve_chained;
  logic [7:0] resolve_chain_line;
  logic [3:0] resolve_line_entries;
  logic [7:0][7:0] resolve_entry_lines;
  logic [7:0] resolve_entry_counted;
  logic [7:0] resolve_next_line;
  logic resolve_returned;

  assign resolve_address = a_address_q;

  // last byte of the read, formed while the macro is read
  // Only the low 13 bits are added; the upper bits take the carry by an increment.
  function automatic logic [63:0] last_byte_of(input logic [63:0] address, input logic [11:0] count);
    logic [13:0] low;
    low = {1'b0, address[12:0]} + {1'b0, count == 12'd0, count} - 14'd1;
    return {low[13] ? address[63:13] + 51'd1 : address[63:13], low[12:0]};
  endfunction

  assign resolve_last_byte = last_byte_of(a_address_q, a_entry_q.byte_count);

  // carry out of a six-bit sum
  function automatic logic carry_out(input logic [5:0] left, input logic [5:0] right);
    return 1'(({1'b0, left} + {1'b0, right}) >> 6);
  endfunction

  // sign of a carry-save pair
  function automatic logic over_sum_sign(input logic [65:0] sum, input logic [65:0] carry);
    return 1'((sum + carry) >> 65);
  endfunction
  assign resolve_head = a_context_known ? list_head[a_context_q] : 8'd0;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      page_low_mask[i] = i < 12 + int'(a_page_shift_q);
    end
    for (int i = 0; i < 8; i++) begin
      list_line_mask[i] = i + 6 < int'(list_size);
    end
  end

  // compare the read with every qword
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      qword[k] = list_rdata[64*k +: 64];
      at_or_above[k] = resolve_address >= qword[k];
      start_line_inverse[k] = ~qword[k][13:6];
    end
  end

  // PRP entries
  assign page_cross = |((resolve_address ^ resolve_last_byte) & ~page_low_mask);
  assign page_end = &(resolve_last_byte | ~page_low_mask) && !page_cross;

  always_comb begin
    case (a_page_shift_q)
      4'd0: page_chain = a_line_q[5:0] == 6'h3F;
      4'd1: page_chain = a_line_q[6:0] == 7'h7F;
      4'd2: page_chain = a_line_q == 8'hFF;
      default: page_chain = 1'b0;
    endcase
    page_chain = page_chain && a_remaining_q > 16'd8;
    for (int k = 0; k < 8; k++) begin
      page_data[k] = 16'(k) < a_remaining_q && !(page_chain && k == 7);
      page_same[k] = ((resolve_address ^ qword[k]) & ~page_low_mask) == 64'd0;
      page_at_or_above[k] = (resolve_address[26:0] & page_low_mask[26:0])
                            >= (qword[k][26:0] & page_low_mask[26:0]);
      page_hit[k] = page_data[k] && page_same[k] && page_at_or_above[k];
      page_lines[k] = ~qword[k][13:6] & page_low_mask[13:6];
    end
  end

  // base line of the candidates, ready while the macro is read
  assign resolve_base = a_payload_base_q + a_lines_q + a_address_q[13:6];

  // sum of nine lines by four levels of full adders and one carry chain
  // The tree is written out because a sum of this many rows was built deeper, and the
  // candidates must settle within the cycle that the LIST macro starts late.
  // Single late bits enter the free low bits of the carry rows, later ones deeper down.
  function automatic logic [7:0] line_sum(input logic [8:0][7:0] operand, input logic [5:0] late);
    logic [5:0][7:0] first;
    logic [3:0][7:0] second;
    logic [2:0][7:0] third;
    logic [1:0][7:0] fourth;
    for (int i = 0; i < 3; i++) begin
      first[2*i] = operand[3*i] ^ operand[3*i+1] ^ operand[3*i+2];
      first[2*i+1] = {(operand[3*i][6:0] & operand[3*i+1][6:0])
                      | (operand[3*i][6:0] & operand[3*i+2][6:0])
                      | (operand[3*i+1][6:0] & operand[3*i+2][6:0]), late[i]};
    end
    for (int i = 0; i < 2; i++) begin
      second[2*i] = first[3*i] ^ first[3*i+1] ^ first[3*i+2];
      second[2*i+1] = {(first[3*i][6:0] & first[3*i+1][6:0])
                       | (first[3*i][6:0] & first[3*i+2][6:0])
                       | (first[3*i+1][6:0] & first[3*i+2][6:0]), late[3 + i]};
    end
    third[0] = second[0] ^ second[1] ^ second[2];
    third[1] = {(second[0][6:0] & second[1][6:0]) | (second[0][6:0] & second[2][6:0])
                | (second[1][6:0] & second[2][6:0]), late[5]};
    third[2] = second[3];
    fourth[0] = third[0] ^ third[1] ^ third[2];
    fourth[1] = {(third[0][6:0] & third[1][6:0]) | (third[0][6:0] & third[2][6:0])
                 | (third[1][6:0] & third[2][6:0]), 1'b0};
    return fourth[0] + fourth[1];
  endfunction

  // payload line of each PRP entry if it holds the read
  // The base holds PAYLOAD_BASE + P + A[13:6], and each entry's line count and the
  // subtraction of its start line are folded into one sum of inverted start lines
  // plus a constant. The constant joins the base while the macro is read.
  always_comb begin
    page_operand = '0;
    for (int k = 0; k < 8; k++) begin
      page_operand[k][0] = resolve_base + 8'(k + 1);
      for (int i = 0; i < k; i++) begin
        page_operand[k][i + 1] = page_lines[i];
      end
      page_operand[k][8] = start_line_inverse[k];
    end
  end

  // SGL descriptors
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic to_end;
      logic [65:0] over_sum;
      logic [65:0] over_carry;
      block_length[j] = list_rdata[128*j+64 +: 32];
      block_type[j] = list_rdata[128*j+124 +: 4];
      block_chain[j] = block_type[j] == 4'd2 || block_type[j] == 4'd3;

      // The signs of address + length - 1 - A and of address + length - 1 - last byte
      // give the hit and the overrun, and a zero of the latter the exact end, so no block
      // end is formed before a compare. The zero is tested on the carry-save pair.
      to_end = 1'(({2'b00, qword[2*j]} + {34'd0, block_length[j]} + {2'b11, ~resolve_address}) >> 65);
      block_hit[j] = at_or_above[2*j] && !to_end && block_length[j] != 32'd0;
      over_sum = {2'b00, qword[2*j]} ^ {34'd0, block_length[j]} ^ {2'b11, ~resolve_last_byte};
      over_carry = {({1'b0, qword[2*j]} & {33'd0, block_length[j]})
                    | ({1'b0, qword[2*j]} & {1'b1, ~resolve_last_byte})
                    | ({33'd0, block_length[j]} & {1'b1, ~resolve_last_byte}), 1'b0};
      block_over[j] = over_sum_sign(over_sum, over_carry);
      block_ends[j] = ~|(over_sum ^ over_carry ^ {over_sum[64:0] | over_carry[64:0], 1'b0});
      // Count the lines as the length's own lines, one more for a nonzero low sum of start
      // offset and length, and one more for a low sum above 64. The candidates take the two
      // extra lines as single bits, so no carry chain stands before their adder tree.
      block_start_lines[j] = (qword[2*j][5:0] | block_length[j][5:0]) != 6'd0;
      block_end_lines[j] = carry_out(qword[2*j][5:0], block_length[j][5:0])
                           && |(qword[2*j][5:0] ^ block_length[j][5:0]
                                ^ {qword[2*j][4:0] | block_length[j][4:0], 1'b0});
      block_low_lines[j] = {1'b0, block_start_lines[j]} + {1'b0, block_end_lines[j]};
      block_high_lines[j] = block_length[j][13:6];
      block_lines[j] = block_high_lines[j] + 8'(block_low_lines[j]);
    end
    for (int j = 0; j < 4; j++) begin
      block_valid[j] = 1'b1;
      for (int i = 0; i < j; i++) begin
        if (block_chain[i]) begin
          block_valid[j] = 1'b0;
        end
      end
      block_data_type[j] = block_valid[j] && block_type[j] == 4'd0;
    end
    block_type_count = 3'd0;
    for (int j = 0; j < 4; j++) begin
      block_before[j] = block_type_count;
      block_type_count = block_type_count + 3'(block_data_type[j]);
      block_data[j] = block_data_type[j] && 16'(block_before[j]) < a_remaining_q;
    end
    block_chained = 1'b0;
    block_chain_line = 8'd0;
    for (int j = 3; j >= 0; j--) begin
      if (block_valid[j] && block_chain[j]) begin
        block_chained = 1'b1;
        block_chain_line = qword[2*j][13:6] & list_line_mask;
      end
    end
  end

  // payload line of each SGL data block if it holds the read
  always_comb begin
    logic [2:0][7:0] counted;
    logic [2:0] counted_start;
    logic [2:0] counted_end;
    // A chain ahead of block j leaves it with no hit, so its candidate counts the earlier
    // blocks by their type alone and does not wait for the chain prefix.
    for (int j = 0; j < 3; j++) begin
      counted[j] = block_type[j] == 4'd0 ? block_high_lines[j] : 8'd0;
      counted_start[j] = block_type[j] == 4'd0 && block_start_lines[j];
      counted_end[j] = block_type[j] == 4'd0 && block_end_lines[j];
    end
    block_operand = '0;
    block_late = '0;
    for (int j = 0; j < 4; j++) begin
      block_operand[j][0] = resolve_base + 8'd1;
      for (int i = 0; i < j; i++) begin
        block_operand[j][i + 1] = counted[i];
        block_late[j][i] = counted_start[i];
        block_late[j][3 + i] = counted_end[i];
      end
      block_operand[j][8] = start_line_inverse[2*j];
    end
  end

  // sum the candidates of both formats in one tree per slot
  // The format selects the operands, so one tree per slot is built and no select follows
  // it. Slots 4 to 7 of an SGL line never hit, so their sums are not used.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [8:0][7:0] operand;
      logic [5:0] late;
      operand = page_operand[k];
      late = '0;
      if (a_sgl_q && k < 4) begin
        operand = block_operand[k];
        late = block_late[k];
      end
      resolve_candidate[k] = line_sum(operand, late);
    end
  end

  // merge the two formats
  always_comb begin
    resolve_hit = '0;
    resolve_over = '0;
    resolve_ends = '0;
    resolve_data = '0;
    if (a_sgl_q) begin
      for (int j = 0; j < 4; j++) begin
        resolve_hit[j] = block_data[j] && block_hit[j] && !a_run_q;
        resolve_over[j] = block_over[j];
        resolve_ends[j] = block_ends[j];
        resolve_data[j] = block_data[j];
      end
      resolve_list_end = a_remaining_q <= 16'(block_type_count);
      resolve_chained = block_chained;
      resolve_chain_line = block_chain_line;
      resolve_line_entries = 4'(block_type_count);
      resolve_entry_lines = '0;
      resolve_entry_counted = '0;
      for (int j = 0; j < 4; j++) begin
        resolve_entry_lines[j] = block_lines[j];
        resolve_entry_counted[j] = block_data_type[j];
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        resolve_hit[k] = page_hit[k];
        resolve_over[k] = page_cross;
        resolve_ends[k] = page_end;
        resolve_data[k] = page_data[k];
      end
      resolve_list_end = a_remaining_q <= 16'd8;
      resolve_chained = page_chain;
      resolve_chain_line = qword[7][13:6] & list_line_mask;
      resolve_line_entries = page_chain ? 4'd7 : 4'd8;
      resolve_entry_lines = page_lines;
      resolve_entry_counted = {!page_chain, 7'h7F};
    end
    for (int k = 0; k < 8; k++) begin
      resolve_last_data[k] = resolve_data[k];
      for (int i = k + 1; i < 8; i++) begin
        if (resolve_data[i]) begin
          resolve_last_data[k] = 1'b0;
        end
      end
    end
  end

  // next line of the walk, back to the head after the list's last line
  // Each choice is compared with the start line on its own, so the chain line from the
  // macro passes one compare and a select before the register.
  always_comb begin
    if (resolve_list_end) begin
      resolve_next_line = resolve_head;
      resolve_returned = resolve_head == a_start_q;
    end else if (resolve_chained) begin
      resolve_next_line = resolve_chain_line;
      resolve_returned = resolve_chain_line == a_start_q;
    end else begin
      resolve_next_line = a_line_q + 8'd1;
      resolve_returned = a_line_q + 8'd1 == a_start_q;
    end
  end

  // runs of SGL data blocks that continue each other

  logic [3:0][63:0] block_end;
  logic [4:0][63:0] before_end;
  logic [4:0] before_valid;
  logic [3:0] block_continues;
  logic [3:0] block_end_chunk0;
  logic [5:0] read_end_low;
  logic [3:0] resolve_pass;
  logic [3:0] resolve_cover;
  logic [3:0] resolve_fits;
  logic [3:0] resolve_share;
  logic resolve_first_share;
  logic resolve_may_cross;
  logic [3:0] resolve_cross;
  logic resolve_line_cross;
  logic resolve_run_onward;

  // first byte past the read within its line, formed while the macro is read
  assign read_end_low = a_address_q[5:0] + a_entry_q.byte_count[5:0];

  // compare each block with the end of the block before it
  // At the first data block of a line that end is carried from an earlier line, or from the
  // stored end on a first step, and skipped slots pass it on.
  always_comb begin
    logic [63:0] last_end;
    logic last_valid;
    last_end = a_end_q;
    last_valid = a_end_valid_q;
    for (int j = 0; j < 4; j++) begin
      before_end[j] = last_end;
      before_valid[j] = last_valid;
      block_end[j] = qword[2*j] + {32'd0, block_length[j]};
      block_continues[j] = block_data[j] && last_valid && qword[2*j] == last_end;
      block_end_chunk0[j] = block_end[j][12:6] == a_address_q[12:6];
      if (block_data[j]) begin
        last_end = block_end[j];
        last_valid = 1'b1;
      end
    end
    before_end[4] = last_end;
    before_valid[4] = last_valid;
  end

  // per-slot run results, registered for the issue cycle
  // A run passes a slot that is no data block or that continues the run. A PRP entry never
  // continues a read, so its slot only tells whether it holds the whole read.
  always_comb begin
    resolve_first_share = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (a_sgl_q) begin
        resolve_pass[j] = !block_data[j] || block_continues[j];
        resolve_cover[j] = block_data[j] && !block_over[j];
        resolve_fits[j] = block_data[j] && !(block_over[j] && block_end_chunk0[j]);
        resolve_share[j] = block_continues[j] && qword[2*j][5:0] != 6'd0;
      end else begin
        resolve_pass[j] = 1'b0;
        resolve_cover[j] = !page_cross;
        resolve_fits[j] = !page_cross;
        resolve_share[j] = 1'b0;
      end
    end
    for (int j = 3; j >= 0; j--) begin
      if (block_data[j]) begin
        resolve_first_share = resolve_share[j];
      end
    end
  end

  // find the runs that cross into the next line
  // A run crosses when every data block from its start on continues it and ends before the
  // read does, and the line does not hold the list's last data block. The search limits do
  // not apply, and a run's own limit of 255 crossing steps counts from its hit.
  // The bits are registered, so that the issue cycle decides the step with few gates.
  assign resolve_may_cross = a_sgl_q && !resolve_list_end;

  always_comb begin
    logic [3:0] onward;
    for (int j = 0; j < 4; j++) begin
      onward[j] = !block_data[j] || (block_continues[j] && block_over[j]);
    end
    for (int s = 0; s < 4; s++) begin
      resolve_cross[s] = resolve_may_cross && (!block_data[s] || block_over[s]);
      for (int j = s + 1; j < 4; j++) begin
        resolve_cross[s] = resolve_cross[s] && onward[j];
      end
    end
    resolve_run_onward = resolve_may_cross && &onward;
    resolve_line_cross = resolve_run_onward && a_steps_q != 8'hFF;
  end

  // pick the first hit

  logic [7:0] first_hit;
  logic any_hit;
  logic walk_abort;
  logic b_final;
  logic b_continue;
  logic b_leaves;
  logic b_moves;
  logic [9:0] first_result;
  logic [7:0] after_line;
  logic [15:0] after_remaining;
  logic [7:0] after_lines;
  logic [63:0] after_end;
  logic after_end_valid;
  logic b_writes_cursor;
  logic walk_found;
  logic [3:0][2:0] shared_lines;
  logic [7:0][7:0] slot_line;
  logic [7:0] slot_fails;
  logic [3:0] slot_late;
  logic hit_late;
  logic hit_cross;
  logic hit_open;
  logic [7:0] hit_line;
  logic [6:0] hit_run_end;
  logic line_fails;
  logic line_late;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      first_hit[k] = b_hit_q[k];
      for (int i = 0; i < k; i++) begin
        if (b_hit_q[i]) begin
          first_hit[k] = 1'b0;
        end
      end
    end
  end

  // follow the run from each slot that the read may hit
  // A run passes a later slot while that slot is no data block or continues it. It covers the
  // read when one of its blocks holds the read's end, and it fits when one of its blocks holds
  // the read's end or ends past the read's first chunk, so that the read fails after it.
  logic [3:0] run_covered;
  logic [3:0] run_fits;
  logic [3:0] run_open;
  logic [3:0][6:0] run_end;
  logic line_covered;
  logic line_fits;
  logic line_open;
  logic [6:0] line_run_end;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic through;
      through = 1'b1;
      run_covered[s] = b_cover_q[s];
      run_fits[s] = b_fits_q[s];
      for (int j = s + 1; j < 4; j++) begin
        through = through && b_pass_q[j];
        run_covered[s] = run_covered[s] || (through && b_cover_q[j]);
        run_fits[s] = run_fits[s] || (through && b_fits_q[j]);
      end
      run_open[s] = through;
      run_end[s] = b_run_end_q[4];
      for (int j = 3; j > s; j--) begin
        if (!b_pass_q[j]) begin
          run_end[s] = b_run_end_q[j];
        end
      end
    end
  end

  // follow the run carried in from the line before
  always_comb begin
    logic through;
    through = 1'b1;
    line_covered = 1'b0;
    line_fits = 1'b0;
    for (int j = 0; j < 4; j++) begin
      through = through && b_pass_q[j];
      line_covered = line_covered || (through && b_cover_q[j]);
      line_fits = line_fits || (through && b_fits_q[j]);
    end
    line_open = through;
    line_run_end = b_run_end_q[4];
    for (int j = 3; j >= 0; j--) begin
      if (!b_pass_q[j]) begin
        line_run_end = b_run_end_q[j];
      end
    end
  end

  assign line_fails = !line_fits && b_carried_chunk0_q;
  assign line_late = !line_covered && !line_fails;

  // count the shared lines up to each SGL slot
  always_comb begin
    logic [2:0] shared;
    shared = 3'd0;
    for (int k = 0; k < 4; k++) begin
      shared = shared + 3'(b_share_q[k]);
      shared_lines[k] = shared;
    end
  end

  // take each slot's payload line one lower for each shared line up to it
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_line[k] = b_candidate_q[k];
      slot_fails[k] = b_over_q[k];
      if (k < 4) begin
        slot_line[k] = b_candidate_q[k] - 8'(shared_lines[k]);
        slot_fails[k] = !run_fits[k];
        slot_late[k] = run_fits[k] && !run_covered[k];
      end
    end
  end

  // select the first hit's run results among the four SGL slots
  // A PRP read never crosses or fails late, so a hit beyond slot 3 needs none of these.
  always_comb begin
    hit_late = b_hit_pair_q[0] ? (b_hit_q[0] ? slot_late[0] : slot_late[1])
                               : (b_hit_q[2] ? slot_late[2] : slot_late[3]);
    hit_cross = b_hit_pair_q[0] ? (b_hit_q[0] ? b_cross_q[0] : b_cross_q[1])
                                : (b_hit_q[2] ? b_cross_q[2] : b_cross_q[3]);
    hit_open = b_hit_pair_q[0] ? (b_hit_q[0] ? run_open[0] : run_open[1])
                               : (b_hit_q[2] ? run_open[2] : run_open[3]);
    hit_line = b_hit_pair_q[0] ? (b_hit_q[0] ? slot_line[0] : slot_line[1])
                               : (b_hit_q[2] ? slot_line[2] : slot_line[3]);
    hit_run_end = b_hit_pair_q[0] ? (b_hit_q[0] ? run_end[0] : run_end[1])
                                  : (b_hit_q[2] ? run_end[2] : run_end[3]);
  end

  // select the first hit's bank and line by a tree of two-way choices
  // The steering bits of every level are registered, and an overrun entry already
  // carries the abort, so the line leaves three selects after the register.
  always_comb begin
    logic [7:0][9:0] level_1;
    logic [3:0][9:0] level_2;
    logic [1:0][9:0] level_3;
    for (int k = 0; k < 8; k++) begin
      level_1[k] = slot_fails[k] ? {BANK_FAILED, 7'd0, FAIL_CA} : {BANK_PAYLOAD, slot_line[k]};
    end
    for (int i = 0; i < 4; i++) begin
      level_2[i] = b_hit_q[2*i] ? level_1[2*i] : level_1[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      level_3[i] = b_hit_pair_q[2*i] ? level_2[2*i] : level_2[2*i+1];
    end
    first_result = b_hit_low_q ? level_3[0] : level_3[1];
  end

  // count entries and lines past the resolved line
  // A PRP entry holds one line more than its registered count, an SGL block its count.
  always_comb begin
    b_line_lines = 8'd0;
    for (int k = 0; k < 8; k++) begin
      if (b_entry_counted_q[k]) begin
        b_line_lines = b_line_lines + b_entry_lines_q[k] + 8'(!b_sgl_q);
      end
    end
  end

  // take one line less for each block that shares the line before it
  // The shared lines are taken from the line's own P, which is ready early, so the sum above
  // keeps its depth.
  assign b_lines_shared = b_lines_q - 8'(shared_lines[3]);

  assign b_next_remaining = b_list_end_q ? (b_context_known ? entry_count[b_context_q] : 16'd0)
                                         : b_remaining_q - 16'(b_line_entries_q);
  assign b_next_lines = b_list_end_q ? 8'd0 : b_lines_shared + b_line_lines;

  assign any_hit = b_any_hit_q;
  // A walk also ends after 256 steps, so a list whose chain loops cannot hold the walker.
  // These limits end only a walk that has no hit yet.
  assign walk_abort = !walk_found && (b_returned_q || b_last_step_q);
  assign b_final = !b_walk_q || walk_abort || (any_hit && !hit_cross) || b_run_ends_q;
  assign b_continue = b_valid_q && !b_final;
  assign b_leaves = b_valid_q && b_final && rd_ready;

  // move the cursor when the read ends with the line's last data entry
  assign b_moves = b_sgl_q ? |(b_ends_q[3:0] & b_last_data_q[3:0])
                             && (b_run_q ? line_open : hit_open)
                           : |(first_hit & b_ends_q & b_last_data_q);

  // cursor after this read: the last line read, or the next line when the read ends it
  assign walk_found = any_hit || b_run_q;
  assign after_line = b_moves ? b_next_line_q : b_line_q;
  assign after_remaining = b_moves ? b_next_remaining : b_remaining_q;
  assign after_lines = b_moves ? b_next_lines : b_lines_q - 8'(b_first_share_q);
  assign b_writes_cursor = b_leaves && b_walk_q && walk_found && b_write_q;

  // keep the end for the next walk when the cursor moves on inside a 64-byte line
  // The next line's P then still counts a line that its first block may share, and the
  // next walk takes it off. The wrap to the head and every other cursor write clear it.
  assign after_end = b_end_q;
  assign after_end_valid = b_moves && !b_list_end_q && b_end_valid_q && !b_end_aligned_q;

  // resolved read to bank issue
  assign rd_valid = b_valid_q && b_final;

  always_comb begin
    rd_entry.requester_id = b_entry_q.requester_id;
    rd_entry.tag = b_entry_q.tag;
    rd_entry.traffic_class = b_entry_q.traffic_class;
    rd_entry.attributes = b_entry_q.attributes;
    rd_entry.byte_count = b_entry_q.byte_count;
    rd_entry.first_address = b_address_q[6:0];
    rd_entry.bank = b_entry_q.bank;
    rd_entry.line = b_entry_q.line;
    rd_entry.fails_late = 1'b0;
    if (b_walk_q) begin
      if (any_hit) begin
        {rd_entry.bank, rd_entry.line} = first_result;
        rd_entry.fails_late = hit_late;
      end else if (b_run_q) begin
        // A crossing step keeps the run's payload line in the read's line field.
        rd_entry.bank = line_fails ? BANK_FAILED : BANK_PAYLOAD;
        rd_entry.line = line_fails ? {7'd0, FAIL_CA} : b_entry_q.line;
        rd_entry.fails_late = line_late;
      end else begin
        rd_entry.bank = BANK_FAILED;
        rd_entry.line = {7'd0, FAIL_CA};
      end
    end
  end

  // chunk that holds the first byte past the run
  assign rd_fail_chunk = (b_run_q ? line_run_end : hit_run_end) - b_address_q[12:6];

  // choose the next step or a new read
  logic head_valid;
  logic [1:0] head_index;
  logic head_walk;
  logic [CONTEXT_BITS-1:0] head_context;
  logic [N_CONTEXTS-1:0] head_select;
  logic [7:0] cursor_line;
  logic [15:0] cursor_remaining;
  logic [7:0] cursor_lines;
  logic [63:0] cursor_end;
  logic cursor_end_valid;
  logic head_blocked;
  logic head_bypass;
  logic [7:0] head_line;
  logic [15:0] head_remaining;
  logic [7:0] head_lines;
  logic [63:0] head_end;
  logic head_end_valid;
  logic fresh_open;
  logic fresh_request;
  logic fresh_issue;
  logic continue_issue;
  logic a_squash;
  logic [63:0] head_address;

  assign head_valid = issue_q != tail_q;
  assign head_index = issue_q[1:0];
  assign head_walk = queue_walk[head_index];
  assign head_context = queue_context[head_index];
  assign head_select = queue_context_select[head_index];

  // a read waits while an earlier read of its context has not resolved
  assign head_blocked = a_valid_q && a_walk_q && a_context_q == head_context;
  assign head_bypass = b_valid_q && b_walk_q && walk_found && b_write_q && b_context_q == head_context;

  // select the cursor by one-hot context
  always_comb begin
    cursor_line = 8'd0;
    cursor_remaining = 16'd0;
    cursor_lines = 8'd0;
    for (int c = 0; c < N_CONTEXTS; c++) begin
      if (head_select[c]) begin
        cursor_line = cursor_line | cursor_line_q[c];
        cursor_remaining = cursor_remaining | cursor_remaining_q[c];
        cursor_lines = cursor_lines | cursor_lines_q[c];
      end
    end
  end

  assign head_line = head_bypass ? after_line : cursor_line;
  assign head_remaining = head_bypass ? after_remaining : cursor_remaining;
  assign head_lines = head_bypass ? after_lines : cursor_lines;

  // select the stored end by one-hot context
  // The select is made here from flops and registered with the step, so that the compare
  // behind the LIST macro output starts from a flop and not from a context mux.
  always_comb begin
    cursor_end = 64'd0;
    cursor_end_valid = 1'b0;
    for (int c = 0; c < N_CONTEXTS; c++) begin
      if (head_select[c]) begin
        cursor_end = cursor_end | stored_end_q[c];
        cursor_end_valid = cursor_end_valid | stored_end_valid_q[c];
      end
    end
  end

  assign head_end = head_bypass ? after_end : cursor_end;
  assign head_end_valid = head_bypass ? after_end_valid : cursor_end_valid;

  // request the LIST line
  assign fresh_open = !b_valid_q || b_final;
  assign fresh_request = fresh_open && head_valid && head_walk && !head_blocked;
  assign list_req = b_continue || fresh_request;
  assign list_line = b_continue ? b_next_line_q : head_line;

  // A read behind a walk that needs another step, or behind a held result, is dropped
  // from the pipeline and issued again from the queue, which keeps reads in order.
  assign continue_issue = b_continue && list_grant;
  assign a_squash = b_valid_q && !b_leaves;
  assign fresh_issue = !a_squash && head_valid && (head_walk ? (!head_blocked && list_grant) : 1'b1);

  // address of the next read
  assign head_address = queue_address[head_index];

  // queue pointers
  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n) begin
      tail_q <= '0;
      issue_q <= '0;
      retire_q <= '0;
    end else begin
      tail_q <= tail_q + 3'(queue_push);
      retire_q <= retire_q + 3'(b_leaves);
      if (a_squash) begin
        issue_q <= retire_q + 3'd1;
      end else if (fresh_issue) begin
        issue_q <= issue_q + 3'd1;
      end
    end
  end

  // walk issue stage register
  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n) begin
      a_valid_q <= 1'b0;
      a_walk_q <= 1'b0;
      a_context_q <= '0;
      a_line_q <= '0;
      a_remaining_q <= '0;
      a_lines_q <= '0;
      a_start_q <= '0;
      a_steps_q <= '0;
      a_write_q <= 1'b0;
      a_address_q <= '0;
      a_sgl_q <= 1'b0;
      a_page_shift_q <= '0;
      a_entry_q <= '0;
      a_payload_base_q <= '0;
      a_run_q <= 1'b0;
      a_end_q <= '0;
      a_end_valid_q <= 1'b0;
    end else begin
      a_valid_q <= continue_issue || fresh_issue;

      // Steer the stage by the pending step alone, because a step that is not granted
      // leaves the stage empty, so the late LIST grant only sets the valid bit.
      if (b_continue) begin
        a_walk_q <= 1'b1;
        a_line_q <= b_next_line_q;
        a_remaining_q <= b_next_remaining;
        a_lines_q <= b_next_lines;
        a_start_q <= b_start_q;
        // A run counts its crossing steps from the hit.
        a_steps_q <= any_hit ? 8'd1 : b_steps_q + 8'd1;
        a_write_q <= b_write_q && !(b_context_known && cursor_reset[b_context_q]);
        a_run_q <= b_run_q || any_hit;
        a_end_q <= b_end_q;
        a_end_valid_q <= b_end_valid_q && !b_list_end_q;
      end else begin
        a_walk_q <= head_walk;
        a_line_q <= head_line;
        a_remaining_q <= head_remaining;
        a_lines_q <= head_lines;
        a_start_q <= head_line;
        a_steps_q <= 8'd0;
        a_write_q <= !(head_context_known && cursor_reset[head_context]);
        a_run_q <= 1'b0;
        a_end_q <= head_end;
        a_end_valid_q <= head_end_valid;
      end
      if (b_continue) begin
        a_context_q <= b_context_q;
        a_address_q <= b_address_q;
        a_sgl_q <= b_context_known && data_sgl[b_context_q];
        a_page_shift_q <= b_context_known ? page_shift[b_context_q] : 4'd0;
        a_entry_q <= b_entry_q;
        // A read that crosses into the next line keeps its payload line there.
        if (!b_run_q) begin
          a_entry_q.line <= hit_line;
        end
        a_payload_base_q <= b_context_known ? payload_line_base[b_context_q] : 8'd0;
      end else begin
        a_entry_q <= queue_entry[head_index];
        a_payload_base_q <= head_context_known ? payload_line_base[head_context] : 8'd0;
        a_context_q <= head_context;
        a_address_q <= head_address;
        a_sgl_q <= head_context_known && data_sgl[head_context];
        a_page_shift_q <= head_context_known ? page_shift[head_context] : 4'd0;
      end
    end
  end

  // walk resolve stage register
  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n) begin
      b_valid_q <= 1'b0;
      b_walk_q <= 1'b0;
      b_context_q <= '0;
      b_line_q <= '0;
      b_remaining_q <= '0;
      b_lines_q <= '0;
      b_start_q <= '0;
      b_steps_q <= '0;
      b_write_q <= 1'b0;
      b_hit_q <= '0;
      b_hit_pair_q <= '0;
      b_hit_low_q <= 1'b0;
      b_any_hit_q <= 1'b0;
      b_over_q <= '0;
      b_ends_q <= '0;
      b_last_data_q <= '0;
      b_candidate_q <= '0;
      b_next_line_q <= '0;
      b_entry_lines_q <= '0;
      b_entry_counted_q <= '0;
      b_sgl_q <= 1'b0;
      b_line_entries_q <= '0;
      b_list_end_q <= 1'b0;
      b_returned_q <= 1'b0;
      b_entry_q <= '0;
      b_address_q <= '0;
      b_run_q <= 1'b0;
      b_last_step_q <= 1'b0;
      b_cross_q <= '0;
      b_run_ends_q <= 1'b0;
      b_end_aligned_q <= 1'b0;
      b_pass_q <= '0;
      b_cover_q <= '0;
      b_fits_q <= '0;
      b_share_q <= '0;
      b_first_share_q <= 1'b0;
      b_run_end_q <= '0;
      b_carried_chunk0_q <= 1'b0;
      b_end_q <= '0;
      b_end_valid_q <= 1'b0;
    end else if (a_squash) begin
      // Hold the read while it waits, and let the LIST grant only empty the stage.
      b_valid_q <= !continue_issue;
      b_write_q <= b_write_q && !(b_context_known && cursor_reset[b_context_q]);
    end else begin
      b_valid_q <= a_valid_q;
      b_walk_q <= a_walk_q;
      b_context_q <= a_context_q;
      b_line_q <= a_line_q;
      b_remaining_q <= a_remaining_q;
      b_lines_q <= a_lines_q;
      b_start_q <= a_start_q;
      b_steps_q <= a_steps_q;
      // A run that its crossing limit ends leaves the cursor unchanged, and no read takes
      // its cursor by the bypass.
      b_write_q <= a_write_q && !(a_context_known && cursor_reset[a_context_q])
                   && !(a_run_q && resolve_run_onward && a_steps_q == 8'hFF);
      b_hit_q <= resolve_hit;
      for (int i = 0; i < 4; i++) begin
        b_hit_pair_q[i] <= resolve_hit[2*i] || resolve_hit[2*i+1];
      end
      b_hit_low_q <= |resolve_hit[3:0];
      b_any_hit_q <= |resolve_hit;
      b_over_q <= resolve_over;
      b_ends_q <= resolve_ends;
      b_last_data_q <= resolve_last_data;
      b_candidate_q <= resolve_candidate;
      b_next_line_q <= resolve_next_line;
      b_entry_lines_q <= resolve_entry_lines;
      b_entry_counted_q <= resolve_entry_counted;
      b_sgl_q <= a_sgl_q;
      b_line_entries_q <= resolve_line_entries;
      b_list_end_q <= resolve_list_end;
      b_returned_q <= resolve_returned;
      b_entry_q <= a_entry_q;
      b_address_q <= a_address_q;
      b_run_q <= a_run_q;
      b_last_step_q <= a_steps_q == 8'hFF;
      b_cross_q <= resolve_cross;
      b_run_ends_q <= a_run_q && !resolve_line_cross;
      b_end_aligned_q <= read_end_low == 6'd0;
      b_pass_q <= resolve_pass;
      b_cover_q <= resolve_cover;
      b_fits_q <= resolve_fits;
      b_share_q <= resolve_share;
      b_first_share_q <= resolve_first_share;
      for (int i = 0; i < 5; i++) begin
        b_run_end_q[i] <= before_end[i][12:6];
      end
      b_carried_chunk0_q <= before_end[0][12:6] == a_address_q[12:6];
      b_end_q <= before_end[4];
      b_end_valid_q <= a_sgl_q && before_valid[4];
    end
  end

  // context numbers past N_CONTEXTS read as a context with every field 0
  assign a_context_known = 32'(a_context_q) < N_CONTEXTS;
  assign b_context_known = 32'(b_context_q) < N_CONTEXTS;
  assign head_context_known = 32'(head_context) < N_CONTEXTS;

  // check that context numbers stay below N_CONTEXTS
  // The checks wait for a known reset and valid bit, so that a four-state simulation does
  // not fire them on the unknown state before the first reset.
  always_ff @(posedge core_clk) begin
    if (leaf_rst_n === 1'b1) begin
      assert (!(queue_push === 1'b1) || 32'(read_context) < N_CONTEXTS);
      assert (!(a_valid_q === 1'b1) || a_context_known);
      assert (!(b_valid_q === 1'b1) || b_context_known);
    end
  end

  // cursor and stored end updates, a register write of the context wins
  // The reset pulse comes one cycle after the register write, so the head and the
  // entry count it loads are already the new ones.
  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n) begin
      cursor_line_q <= '0;
      cursor_remaining_q <= '0;
      cursor_lines_q <= '0;
      stored_end_q <= '0;
      stored_end_valid_q <= '0;
    end else begin
      for (int c = 0; c < N_CONTEXTS; c++) begin
        if (cursor_reset[c]) begin
          cursor_line_q[c] <= list_head[c];
          cursor_remaining_q[c] <= entry_count[c];
          cursor_lines_q[c] <= 8'd0;
          stored_end_valid_q[c] <= 1'b0;
        end else if (b_writes_cursor && b_context_q == CONTEXT_BITS'(c)) begin
          cursor_line_q[c] <= after_line;
          cursor_remaining_q[c] <= after_remaining;
          cursor_lines_q[c] <= after_lines;
          stored_end_q[c] <= after_end;
          stored_end_valid_q[c] <= after_end_valid;
        end
      end
    end
  end

endmodule
