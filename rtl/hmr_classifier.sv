// Request classifier

module hmr_classifier
  import hmr_pkg::*;
#(
  parameter int N_CONTEXTS = 8,
  localparam int CONTEXT_BITS = $clog2(N_CONTEXTS)
) (
  input  logic                          core_clk,
  input  logic                          leaf_rst_n,

  input  logic                          beat_valid,
  output logic                          beat_take,
  input  logic [511:0]                  beat_data,
  input  logic [15:0]                   beat_keep,
  input  logic [129:0]                  beat_user,
  input  logic                          beat_last,
  input  logic                          beat_is_read,
  input  logic                          beat_is_write,
  input  logic                          beat_is_register,

  input  logic [63:6]                   sq_base,
  input  logic                          sq_enable,
  input  logic [5:0]                    sq_size,
  input  logic [63:6]                   list_base,
  input  logic                          list_enable,
  input  logic [5:0]                    list_size,
  input  logic [63:6]                   payload_base,
  input  logic                          payload_enable,
  input  logic [5:0]                    payload_size,
  input  logic [63:6]                   cq_base,
  input  logic                          cq_enable,
  input  logic [5:0]                    cq_window_size,
  input  logic [N_CONTEXTS-1:0][63:6]   data_base,
  input  logic [N_CONTEXTS-1:0]         data_enable,
  input  logic [N_CONTEXTS-1:0][5:0]    data_size,

  output logic                          reg_write,
  output logic [7:0]                    reg_line,
  output logic [15:0]                   reg_keep,
  output logic [511:0]                  reg_data,

  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [1:0]                    wr_bank,
  output logic [7:0]                    wr_line,
  output logic [511:0]                  wr_data,
  output logic [63:0]                   wr_byte_en,
  output logic                          wr_monitor,

  output logic                          read_valid,
  input  logic                          read_ready,
  output read_entry_t                   read_entry,
  output logic                          read_walk,
  output logic [CONTEXT_BITS-1:0]       read_context,
  output logic [N_CONTEXTS-1:0]         read_context_select,
  output logic [63:0]                   read_address
);

  // upper address bits that a window of size 2^size compares
  function automatic logic [63:6] window_mask(input logic [5:0] size);
    logic [63:6] mask;
    for (int i = 6; i < 64; i++) begin
      mask[i] = 6'(i) >= size;
    end
    return mask;
  endfunction

  // offset bits 13:6 that lie inside a window of size 2^size
  function automatic logic [13:6] offset_mask(input logic [5:0] size);
    logic [13:6] mask;
    for (int i = 6; i < 14; i++) begin
      mask[i] = 6'(i) < size;
    end
    return mask;
  endfunction

  function automatic logic window_match(input logic [63:6] address, input logic [63:6] base,
                                        input logic enable, input logic [5:0] size);
    return enable && (((address ^ base) & window_mask(size)) == '0);
  endfunction

  logic [31:0] dword0;
  logic [31:0] dword1;
  logic [31:0] dword2;
  logic [31:0] dword3;
  logic start;
  logic config_flag;
  logic four_dword;
  logic [10:0] length_dw;
  logic [3:0] first_be;
  logic [3:0] last_be;
  logic [63:0] address;
  logic [1:0] first_index;
  logic [1:0] first_high;
  logic [1:0] last_high;
  logic [63:0] first_byte;
  logic [12:0] byte_count;
  logic is_read;
  logic is_write;

  logic sq_hit;
  logic list_hit;
  logic payload_hit;
  logic cq_hit;
  logic [N_CONTEXTS-1:0] data_hit;
  logic data_any;
  logic [CONTEXT_BITS-1:0] data_first;
  logic [13:6] sq_mask;
  logic [13:6] list_mask;
  logic [13:6] cq_mask;
  logic [7:0] sq_line;
  logic [7:0] list_line;
  logic [7:0] cq_line;

  logic [3:0] region;
  logic start_register;
  logic start_write;
  logic [1:0] start_bank;
  logic [7:0] start_line;
  logic start_monitor;
  logic [3:0] first_lane;
  logic [3:0] final_lane;

  logic cont_write_q;
  logic cont_register_q;
  logic [1:0] cont_bank_q;
  logic [7:0] cont_line_q;
  logic cont_monitor_q;
  logic [3:0] final_lane_q;
  logic [3:0] last_be_q;
  logic multi_dword_q;

  logic beat_write;
  logic beat_register;
  logic [1:0] beat_bank;
  logic [7:0] beat_line;
  logic beat_monitor;
  logic beat_final_lane_valid;
  logic [3:0] beat_final_lane;
  logic [3:0] beat_last_be;
  logic [63:0] byte_en;
  logic write_free;
  logic write_load;
  logic read_start;
  logic advance;
  logic [7:0] cont_line;
  logic [N_CONTEXTS-1:0] data_select;

  // decode header
  assign dword0 = beat_user[31:0];
  assign dword1 = beat_user[63:32];
  assign dword2 = beat_user[95:64];
  assign dword3 = beat_user[127:96];
  assign start = beat_user[128];
  assign config_flag = beat_user[129];
  assign four_dword = dword0[29];
  assign length_dw = (dword0[9:0] == 10'd0) ? 11'd1024 : {1'b0, dword0[9:0]};
  assign first_be = dword1[3:0];
  assign last_be = dword1[7:4];
  assign address = four_dword ? {dword2, dword3[31:2], 2'b00} : {32'h0, dword2[31:2], 2'b00};

  assign is_read = beat_is_read;
  assign is_write = beat_is_write;

  // locate enabled bytes
  always_comb begin
    first_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (first_be[i]) begin
        first_index = 2'(i);
      end
    end
    first_high = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (first_be[i]) begin
        first_high = 2'(i);
      end
    end
    last_high = 2'd3;
    for (int i = 0; i < 4; i++) begin
      if (last_be[i]) begin
        last_high = 2'(i);
      end
    end
  end

  assign first_byte = {address[63:2], first_index};

  // count the bytes of a read
  always_comb begin
    if (length_dw == 11'd1) begin
      byte_count = 13'(first_high) - 13'(first_index) + 13'd1;
    end else begin
      byte_count = {length_dw, 2'b00} - 13'(first_index) - 13'(2'd3 - last_high);
    end
  end

  // match windows
  assign sq_hit = window_match(first_byte[63:6], sq_base, sq_enable, sq_size);
  assign list_hit = window_match(first_byte[63:6], list_base, list_enable, list_size);
  assign payload_hit = window_match(first_byte[63:6], payload_base, payload_enable, payload_size);
  assign cq_hit = window_match(first_byte[63:6], cq_base, cq_enable, cq_window_size);

  always_comb begin
    for (int c = 0; c < N_CONTEXTS; c++) begin
      data_hit[c] = window_match(first_byte[63:6], data_base[c], data_enable[c], data_size[c]);
    end
    data_first = '0;
    for (int c = N_CONTEXTS - 1; c >= 0; c--) begin
      if (data_hit[c]) begin
        data_first = CONTEXT_BITS'(c);
      end
    end
    for (int c = 0; c < N_CONTEXTS; c++) begin
      data_select[c] = data_hit[c];
      for (int i = 0; i < c; i++) begin
        if (data_hit[i]) begin
          data_select[c] = 1'b0;
        end
      end
    end
  end

  assign data_any = |data_hit;

  // offset lines inside the windows
  assign sq_mask = offset_mask(sq_size);
  assign list_mask = offset_mask(list_size);
  assign cq_mask = offset_mask(cq_window_size);
  assign sq_line = first_byte[13:6] & sq_mask;
  assign list_line = first_byte[13:6] & list_mask;
  assign cq_line = {2'b00, first_byte[11:6] & cq_mask[11:6]};

  // route the start beat of a write
  assign region = address[17:14];

  always_comb begin
    start_register = 1'b0;
    start_write = 1'b0;
    start_bank = BANK_SQ;
    start_line = address[13:6];
    start_monitor = 1'b0;
    if (config_flag) begin
      if (region == 4'd0) begin
        start_register = beat_is_register;
      end else if (region <= 4'd4) begin
        start_write = 1'b1;
        start_bank = 2'(region - 4'd1);
        if (region == 4'd4) begin
          start_line = {2'b00, address[11:6]};
        end
      end
    end else if (sq_hit) begin
      start_write = 1'b1;
      start_bank = BANK_SQ;
      start_line = sq_line;
    end else if (list_hit) begin
      start_write = 1'b1;
      start_bank = BANK_LIST;
      start_line = list_line;
    end else if (payload_hit) begin
      start_write = 1'b1;
      start_bank = BANK_PAYLOAD;
      start_line = first_byte[13:6];
    end else if (cq_hit) begin
      start_write = 1'b1;
      start_bank = BANK_CQ;
      start_line = cq_line;
      start_monitor = 1'b1;
    end
  end

  assign first_lane = address[5:2];
  assign final_lane = address[5:2] + length_dw[3:0] - 4'd1;

  // select the start or a continuing beat
  always_comb begin
    if (start) begin
      beat_write = is_write && start_write;
      beat_register = is_write && start_register;
      beat_bank = start_bank;
      beat_line = start_line;
      beat_monitor = start_monitor;
      beat_final_lane_valid = beat_last && length_dw != 11'd1;
      beat_final_lane = final_lane;
      beat_last_be = last_be;
    end else begin
      beat_write = cont_write_q;
      beat_register = cont_register_q;
      beat_bank = cont_bank_q;
      beat_line = cont_line;
      beat_monitor = cont_monitor_q;
      beat_final_lane_valid = beat_last && multi_dword_q;
      beat_final_lane = final_lane_q;
      beat_last_be = last_be_q;
    end
  end

  // form byte enables from keep, FirstBE and LastBE
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] lane_en;
      lane_en = beat_keep[lane] ? 4'hF : 4'h0;
      if (start && first_lane == 4'(lane)) begin
        lane_en = lane_en & first_be;
      end
      if (beat_final_lane_valid && beat_final_lane == 4'(lane)) begin
        lane_en = lane_en & beat_last_be;
      end
      byte_en[4*lane +: 4] = lane_en;
    end
  end

  // advance in RX order behind a held write
  assign write_free = !wr_valid || wr_ready;
  assign read_start = is_read;
  assign advance = beat_valid && write_free && (!read_start || read_ready);
  assign beat_take = advance;

  // configuration register writes
  assign reg_write = advance && beat_register;
  assign reg_line = start ? address[13:6] : cont_line;
  assign reg_keep = beat_keep;
  assign reg_data = beat_data;

  // continue a multi-beat write
  // The register keeps the line of the last beat, and the increment is made on the way
  // out, so it stays off the window match.
  assign cont_line = (cont_bank_q == BANK_CQ) ? {2'b00, cont_line_q[5:0] + 6'd1} : cont_line_q + 8'd1;

  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n) begin
      cont_write_q <= 1'b0;
      cont_register_q <= 1'b0;
      cont_bank_q <= '0;
      cont_line_q <= '0;
      cont_monitor_q <= 1'b0;
      final_lane_q <= '0;
      last_be_q <= '0;
      multi_dword_q <= 1'b0;
    end else if (advance) begin
      cont_write_q <= beat_write && !beat_last;
      cont_register_q <= beat_register && !beat_last;
      cont_bank_q <= beat_bank;
      cont_line_q <= beat_line;
      cont_monitor_q <= beat_monitor;
      if (start) begin
        final_lane_q <= final_lane;
        last_be_q <= last_be;
        multi_dword_q <= length_dw != 11'd1;
      end
    end
  end

  // hold the write beat until the write path takes it
  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n) begin
      wr_valid <= 1'b0;
    end else if (advance && beat_write && (|byte_en)) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  // Load the beat on any write kind, ahead of the window match, because wr_valid alone
  // qualifies it and the wide enable must not wait for the match.
  assign write_load = beat_valid && write_free && (start ? beat_is_write : cont_write_q);

  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n) begin
      wr_bank <= '0;
      wr_line <= '0;
      wr_data <= '0;
      wr_byte_en <= '0;
      wr_monitor <= 1'b0;
    end else if (write_load) begin
      wr_bank <= beat_bank;
      wr_line <= beat_line;
      wr_data <= beat_data;
      wr_byte_en <= byte_en;
      wr_monitor <= beat_monitor;
    end
  end

  // hand reads to the walker queue
  assign read_valid = beat_valid && write_free && read_start;

  always_comb begin
    read_entry.requester_id = dword1[31:16];
    read_entry.tag = {dword0[23], dword0[19], dword1[15:8]};
    read_entry.traffic_class = dword0[22:20];
    read_entry.attributes = {dword0[18], dword0[13], dword0[12]};
    read_entry.byte_count = byte_count[11:0];
    read_entry.first_address = first_byte[6:0];
    read_entry.fails_late = 1'b0;
    read_walk = 1'b0;
    if (sq_hit) begin
      read_entry.bank = BANK_SQ;
      read_entry.line = sq_line;
    end else if (list_hit) begin
      read_entry.bank = BANK_LIST;
      read_entry.line = list_line;
    end else if (payload_hit) begin
      read_entry.bank = BANK_PAYLOAD;
      read_entry.line = first_byte[13:6];
    end else if (!cq_hit && data_any) begin
      read_entry.bank = BANK_PAYLOAD;
      read_entry.line = 8'd0;
      read_walk = 1'b1;
    end else begin
      read_entry.bank = BANK_FAILED;
      read_entry.line = {7'd0, FAIL_UR};
    end
  end

  assign read_context = data_first;
  assign read_context_select = data_select;
  assign read_address = first_byte;

endmodule
