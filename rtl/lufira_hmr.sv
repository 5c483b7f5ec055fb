// Lufira-HMR host memory responder

module lufira_hmr
  import hmr_pkg::*;
#(
  parameter int N_CONTEXTS = 12
) (
  input  logic core_clk,
  input  logic rst_n,

  // RX stream
  input  logic [511:0] rx_tdata,
  input  logic [15:0] rx_tkeep,
  input  logic [129:0] rx_tuser,
  input  logic rx_tvalid,
  input  logic rx_tlast,
  output logic rx_tready,

  // TX stream
  output logic [511:0] tx_tdata,
  output logic [15:0] tx_tkeep,
  output logic [127:0] tx_tuser,
  output logic tx_tvalid,
  output logic tx_tlast,
  input  logic tx_tready,

  // partner's credit limits, infinite types by bit (CplH, CplD, PH, PD)
  input  logic [7:0] tx_credit_cplh,
  input  logic [11:0] tx_credit_cpld,
  input  logic [7:0] tx_credit_ph,
  input  logic [11:0] tx_credit_pd,
  input  logic [3:0] tx_credit_infinite,

  // scan
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // reset tree
  localparam int LEAF_FRONT = 0;
  localparam int LEAF_MIDDLE = 1;
  localparam int LEAF_RETURN = 2;
  localparam int LEAF_EAST = 3;

  logic west_port_reset_n;
  logic east_port_reset_n;
  logic [3:0] leaf_reset_n;

  // front to back
  logic wr_valid;
  logic wr_ready;
  logic [1:0] wr_bank;
  logic [7:0] wr_line;
  logic [511:0] wr_data;
  logic [63:0] wr_byte_en;
  logic wr_monitor;
  logic rd_valid;
  logic rd_ready;
  logic [READ_ENTRY_BITS-1:0] rd_entry;
  logic [6:0] rd_fail_chunk;
  logic list_req;
  logic [7:0] list_line;
  logic list_grant;
  logic [15:0] completer_id;
  logic [8:0] cq_size;
  logic cq_reset;
  logic [63:0] doorbell_addr;

  // bank ports
  logic [7:0] line_write_line;
  logic [511:0] line_write_data;
  logic [63:0] line_write_byte_enable;
  logic [2:0][3:0] line_write_select;
  logic [2:0][3:0] line_write_fetch;
  logic [7:0] cq_write_entry;
  logic [127:0] cq_write_data;
  logic [15:0] cq_write_byte_enable;
  logic [1:0] cq_write_select;
  logic [1:0] cq_write_fetch;
  logic [2:0] write_pending;
  logic [2:0] bank_read_enable;
  logic [7:0] bank_read_line;
  logic [7:0] list_read_line;
  logic [511:0] sq_data;
  logic [511:0] list_data;
  logic [511:0] payload_data;

  // CQ monitor
  logic check_valid;
  logic [7:0] check_entry;
  logic check_phase;
  logic doorbell_request;
  logic [15:0] doorbell_head;
  logic doorbell_grant;
  logic doorbell_credit;
  logic doorbell_sent;

  // read pipeline
  logic stall;
  logic freeze;
  logic issue_valid;
  issue_beat_t issue_beat;
  logic transport_valid;
  completion_beat_t transport_beat;
  logic [3:0] transport_first_dword;
  logic [511:0] transport_data;
  logic rotated_valid;
  completion_beat_t rotated_beat;
  logic [511:0] rotated_data;
  logic built_valid;
  logic built_ready;
  logic [511:0] built_data;
  logic [15:0] built_keep;
  logic [127:0] built_user;

  // Chains are stitched after the floorplan
  assign scan_out = 16'd0;

  hmr_reset #(
    .LEAVES(4)
  ) u_reset (
    .clock(core_clk),
    .reset_pin_n(rst_n),
    .west_port_reset_n(west_port_reset_n),
    .east_port_reset_n(east_port_reset_n),
    .leaf_reset_n(leaf_reset_n)
  );

  hmr_front #(
    .N_CONTEXTS(N_CONTEXTS)
  ) u_front (
    .core_clk(core_clk),
    .rst_n(west_port_reset_n),
    .leaf_rst_n(leaf_reset_n[LEAF_FRONT]),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tlast(rx_tlast),
    .rx_tready(rx_tready),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_bank(wr_bank),
    .wr_line(wr_line),
    .wr_data(wr_data),
    .wr_byte_en(wr_byte_en),
    .wr_monitor(wr_monitor),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_entry(rd_entry),
    .rd_fail_chunk(rd_fail_chunk),
    .list_req(list_req),
    .list_line(list_line),
    .list_grant(list_grant),
    .list_rdata(list_data),
    .completer_id(completer_id),
    .cq_size(cq_size),
    .cq_reset(cq_reset),
    .doorbell_addr(doorbell_addr)
  );

  hmr_write_path u_write_path (
    .clock(core_clk),
    .reset_n(leaf_reset_n[LEAF_MIDDLE]),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_bank(wr_bank),
    .wr_line(wr_line),
    .wr_data(wr_data),
    .wr_byte_en(wr_byte_en),
    .wr_monitor(wr_monitor),
    .line_write_line(line_write_line),
    .line_write_data(line_write_data),
    .line_write_byte_enable(line_write_byte_enable),
    .line_write_select(line_write_select),
    .line_write_fetch(line_write_fetch),
    .cq_write_entry(cq_write_entry),
    .cq_write_data(cq_write_data),
    .cq_write_byte_enable(cq_write_byte_enable),
    .cq_write_select(cq_write_select),
    .cq_write_fetch(cq_write_fetch),
    .write_pending(write_pending),
    .check_valid(check_valid),
    .check_entry(check_entry),
    .check_phase(check_phase)
  );

  hmr_line_bank u_sq_bank (
    .clock(core_clk),
    .scan_enable(scan_en),
    .write_line(line_write_line),
    .write_data(line_write_data),
    .write_byte_enable(line_write_byte_enable),
    .write_select(line_write_select[BANK_SQ]),
    .write_fetch(line_write_fetch[BANK_SQ]),
    .read_enable(bank_read_enable[BANK_SQ]),
    .read_line(bank_read_line),
    .read_data(sq_data)
  );

  hmr_line_bank u_list_bank (
    .clock(core_clk),
    .scan_enable(scan_en),
    .write_line(line_write_line),
    .write_data(line_write_data),
    .write_byte_enable(line_write_byte_enable),
    .write_select(line_write_select[BANK_LIST]),
    .write_fetch(line_write_fetch[BANK_LIST]),
    .read_enable(bank_read_enable[BANK_LIST]),
    .read_line(list_read_line),
    .read_data(list_data)
  );

  hmr_line_bank u_payload_bank (
    .clock(core_clk),
    .scan_enable(scan_en),
    .write_line(line_write_line),
    .write_data(line_write_data),
    .write_byte_enable(line_write_byte_enable),
    .write_select(line_write_select[BANK_PAYLOAD]),
    .write_fetch(line_write_fetch[BANK_PAYLOAD]),
    .read_enable(bank_read_enable[BANK_PAYLOAD]),
    .read_line(bank_read_line),
    .read_data(payload_data)
  );

  hmr_cq_bank u_cq_bank (
    .clock(core_clk),
    .scan_enable(scan_en),
    .write_entry(cq_write_entry),
    .write_data(cq_write_data),
    .write_byte_enable(cq_write_byte_enable),
    .write_select(cq_write_select),
    .write_fetch(cq_write_fetch)
  );

  hmr_cq_monitor u_cq_monitor (
    .clock(core_clk),
    .reset_n(leaf_reset_n[LEAF_MIDDLE]),
    .cq_size(cq_size),
    .cq_reset(cq_reset),
    .check_valid(check_valid),
    .check_entry(check_entry),
    .check_phase(check_phase),
    .doorbell_credit(doorbell_credit),
    .doorbell_grant(doorbell_grant),
    .doorbell_sent(doorbell_sent),
    .doorbell_request(doorbell_request),
    .doorbell_head(doorbell_head)
  );

  hmr_tag_tracker u_tag_tracker (
    .clock(core_clk),
    .reset_n(leaf_reset_n[LEAF_MIDDLE]),
    .scan_enable(scan_en),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_entry(rd_entry),
    .rd_fail_chunk(rd_fail_chunk),
    .stall(stall),
    .write_pending(write_pending),
    .list_req(list_req),
    .list_line(list_line),
    .list_grant(list_grant),
    .doorbell_request(doorbell_request),
    .doorbell_head(doorbell_head),
    .doorbell_grant(doorbell_grant),
    .bank_read_enable(bank_read_enable),
    .bank_read_line(bank_read_line),
    .list_read_line(list_read_line),
    .beat_valid(issue_valid),
    .beat(issue_beat)
  );

  hmr_read_return u_read_return (
    .clock(core_clk),
    .reset_n(leaf_reset_n[LEAF_RETURN]),
    .scan_enable(scan_en),
    .freeze(freeze),
    .issue_valid(issue_valid),
    .issue_beat(issue_beat),
    .sq_data(sq_data),
    .list_data(list_data),
    .payload_data(payload_data),
    .beat_valid(transport_valid),
    .beat(transport_beat),
    .beat_first_dword(transport_first_dword),
    .beat_data(transport_data)
  );

  hmr_dword_rotator u_dword_rotator (
    .clock(core_clk),
    .reset_n(leaf_reset_n[LEAF_RETURN]),
    .scan_enable(scan_en),
    .freeze(freeze),
    .in_valid(transport_valid),
    .in_beat(transport_beat),
    .in_first_dword(transport_first_dword),
    .in_data(transport_data),
    .out_valid(rotated_valid),
    .out_beat(rotated_beat),
    .out_data(rotated_data)
  );

  hmr_cpl_builder u_cpl_builder (
    .clock(core_clk),
    .reset_n(leaf_reset_n[LEAF_EAST]),
    .scan_enable(scan_en),
    .completer_id(completer_id),
    .doorbell_addr(doorbell_addr),
    .tx_credit_infinite(tx_credit_infinite),
    .tx_credit_cplh(tx_credit_cplh),
    .tx_credit_cpld(tx_credit_cpld),
    .tx_credit_ph(tx_credit_ph),
    .tx_credit_pd(tx_credit_pd),
    .in_valid(rotated_valid),
    .in_beat(rotated_beat),
    .in_data(rotated_data),
    .out_valid(built_valid),
    .out_ready(built_ready),
    .out_data(built_data),
    .out_keep(built_keep),
    .out_user(built_user),
    .stall(stall),
    .freeze(freeze),
    .doorbell_credit(doorbell_credit),
    .doorbell_sent(doorbell_sent)
  );

  hmr_tx_port u_tx_port (
    .clock(core_clk),
    .port_reset_n(east_port_reset_n),
    .scan_enable(scan_en),
    .in_valid(built_valid),
    .in_ready(built_ready),
    .in_data(built_data),
    .in_keep(built_keep),
    .in_user(built_user),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tuser(tx_tuser),
    .tx_tvalid(tx_tvalid),
    .tx_tlast(tx_tlast),
    .tx_tready(tx_tready)
  );

endmodule
