// Request front end

module hmr_front
  import hmr_pkg::*;
#(
  parameter int N_CONTEXTS = 8
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        leaf_rst_n,

  input  logic [511:0]                rx_tdata,
  input  logic [15:0]                 rx_tkeep,
  input  logic [129:0]                rx_tuser,
  input  logic                        rx_tvalid,
  input  logic                        rx_tlast,
  output logic                        rx_tready,

  output logic                        wr_valid,
  input  logic                        wr_ready,
  output logic [1:0]                  wr_bank,
  output logic [7:0]                  wr_line,
  output logic [511:0]                wr_data,
  output logic [63:0]                 wr_byte_en,
  output logic                        wr_monitor,

  output logic                        rd_valid,
  input  logic                        rd_ready,
  output logic [READ_ENTRY_BITS-1:0]  rd_entry,
  output logic [6:0]                  rd_fail_chunk,

  output logic                        list_req,
  output logic [7:0]                  list_line,
  input  logic                        list_grant,
  input  logic [511:0]                list_rdata,

  output logic [15:0]                 completer_id,
  output logic [8:0]                  cq_size,
  output logic                        cq_reset,
  output logic [63:0]                 doorbell_addr
);

  localparam int CONTEXT_BITS = $clog2(N_CONTEXTS);

  logic beat_valid;
  logic beat_take;
  logic [511:0] beat_data;
  logic [15:0] beat_keep;
  logic [129:0] beat_user;
  logic beat_last;
  logic beat_is_read;
  logic beat_is_write;
  logic beat_is_register;

  logic reg_write;
  logic [7:0] reg_line;
  logic [15:0] reg_keep;
  logic [511:0] reg_data;

  logic [63:6] sq_base;
  logic sq_enable;
  logic [5:0] sq_size;
  logic [63:6] list_base;
  logic list_enable;
  logic [5:0] list_size;
  logic [63:6] payload_base;
  logic payload_enable;
  logic [5:0] payload_size;
  logic [63:6] cq_base;
  logic cq_enable;
  logic [5:0] cq_window_size;
  logic [N_CONTEXTS-1:0][63:6] data_base;
  logic [N_CONTEXTS-1:0] data_enable;
  logic [N_CONTEXTS-1:0] data_sgl;
  logic [N_CONTEXTS-1:0][5:0] data_size;
  logic [N_CONTEXTS-1:0][3:0] page_shift;
  logic [N_CONTEXTS-1:0][7:0] list_head;
  logic [N_CONTEXTS-1:0][7:0] payload_line_base;
  logic [N_CONTEXTS-1:0][15:0] entry_count;
  logic [N_CONTEXTS-1:0] cursor_reset;

  logic read_valid;
  logic read_ready;
  read_entry_t read_entry;
  logic read_walk;
  logic [CONTEXT_BITS-1:0] read_context;
  logic [N_CONTEXTS-1:0] read_context_select;
  logic [63:0] read_address;
  read_entry_t resolved_entry;

  hmr_rx_port u_rx_port (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tuser   (rx_tuser),
    .rx_tvalid  (rx_tvalid),
    .rx_tlast   (rx_tlast),
    .rx_tready  (rx_tready),
    .beat_valid (beat_valid),
    .beat_take  (beat_take),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_user  (beat_user),
    .beat_last  (beat_last),
    .beat_is_read     (beat_is_read),
    .beat_is_write    (beat_is_write),
    .beat_is_register (beat_is_register)
  );

  hmr_classifier #(
    .N_CONTEXTS (N_CONTEXTS)
  ) u_classifier (
    .core_clk       (core_clk),
    .leaf_rst_n     (leaf_rst_n),
    .beat_valid     (beat_valid),
    .beat_take      (beat_take),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .beat_is_read     (beat_is_read),
    .beat_is_write    (beat_is_write),
    .beat_is_register (beat_is_register),
    .sq_base        (sq_base),
    .sq_enable      (sq_enable),
    .sq_size        (sq_size),
    .list_base      (list_base),
    .list_enable    (list_enable),
    .list_size      (list_size),
    .payload_base   (payload_base),
    .payload_enable (payload_enable),
    .payload_size   (payload_size),
    .cq_base        (cq_base),
    .cq_enable      (cq_enable),
    .cq_window_size (cq_window_size),
    .data_base      (data_base),
    .data_enable    (data_enable),
    .data_size      (data_size),
    .reg_write      (reg_write),
    .reg_line       (reg_line),
    .reg_keep       (reg_keep),
    .reg_data       (reg_data),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_bank        (wr_bank),
    .wr_line        (wr_line),
    .wr_data        (wr_data),
    .wr_byte_en     (wr_byte_en),
    .wr_monitor     (wr_monitor),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_entry     (read_entry),
    .read_walk      (read_walk),
    .read_context   (read_context),
    .read_context_select (read_context_select),
    .read_address   (read_address)
  );

  hmr_config #(
    .N_CONTEXTS (N_CONTEXTS)
  ) u_config (
    .core_clk          (core_clk),
    .leaf_rst_n        (leaf_rst_n),
    .reg_write         (reg_write),
    .reg_line          (reg_line),
    .reg_keep          (reg_keep),
    .reg_data          (reg_data),
    .sq_base           (sq_base),
    .sq_enable         (sq_enable),
    .sq_size           (sq_size),
    .list_base         (list_base),
    .list_enable       (list_enable),
    .list_size         (list_size),
    .payload_base      (payload_base),
    .payload_enable    (payload_enable),
    .payload_size      (payload_size),
    .cq_base           (cq_base),
    .cq_enable         (cq_enable),
    .cq_window_size    (cq_window_size),
    .data_base         (data_base),
    .data_enable       (data_enable),
    .data_sgl          (data_sgl),
    .data_size         (data_size),
    .page_shift        (page_shift),
    .list_head         (list_head),
    .payload_line_base (payload_line_base),
    .entry_count       (entry_count),
    .cursor_reset      (cursor_reset),
    .completer_id      (completer_id),
    .cq_size           (cq_size),
    .cq_reset          (cq_reset),
    .doorbell_addr     (doorbell_addr)
  );

  hmr_list_walker #(
    .N_CONTEXTS (N_CONTEXTS)
  ) u_list_walker (
    .core_clk          (core_clk),
    .leaf_rst_n        (leaf_rst_n),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_entry        (read_entry),
    .read_walk         (read_walk),
    .read_context      (read_context),
    .read_context_select (read_context_select),
    .read_address      (read_address),
    .list_size         (list_size),
    .data_sgl          (data_sgl),
    .page_shift        (page_shift),
    .list_head         (list_head),
    .payload_line_base (payload_line_base),
    .entry_count       (entry_count),
    .cursor_reset      (cursor_reset),
    .list_req          (list_req),
    .list_line         (list_line),
    .list_grant        (list_grant),
    .list_rdata        (list_rdata),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_entry          (resolved_entry),
    .rd_fail_chunk     (rd_fail_chunk)
  );

  assign rd_entry = resolved_entry;

endmodule
