// Lufira-HMR shared definitions

package hmr_pkg;

  // bank codes
  localparam logic [1:0] BANK_SQ = 2'd0;
  localparam logic [1:0] BANK_LIST = 2'd1;
  localparam logic [1:0] BANK_PAYLOAD = 2'd2;
  localparam logic [1:0] BANK_CQ = 2'd3;

  // a failed read keeps bank code 3 and its status in line bit 0
  localparam logic [1:0] BANK_FAILED = 2'd3;
  localparam logic FAIL_UR = 1'b0;
  localparam logic FAIL_CA = 1'b1;

  // completion status
  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;

  // tag ring entry, one per accepted read
  // A read that fails after its first chunk keeps its failed chunk beside the ring.
  typedef struct packed {
    logic fails_late;
    logic [15:0] requester_id;
    logic [9:0] tag;
    logic [2:0] traffic_class;
    logic [2:0] attributes;
    logic [11:0] byte_count;
    logic [6:0] first_address;
    logic [1:0] bank;
    logic [7:0] line;
  } read_entry_t;

  localparam int READ_ENTRY_BITS = $bits(read_entry_t);

  // beat kinds on the way to TX
  localparam logic [1:0] BEAT_DATA = 2'd0;
  localparam logic [1:0] BEAT_FAILED = 2'd1;
  localparam logic [1:0] BEAT_DOORBELL = 2'd2;

  // beat as issued to the banks, requester_id carries the head of a doorbell
  typedef struct packed {
    logic [1:0] kind;
    logic [15:0] requester_id;
    logic [9:0] tag;
    logic [2:0] traffic_class;
    logic [2:0] attributes;
    logic [2:0] status;
    logic [1:0] bank;
    logic [5:0] start;
    logic [12:0] span;
    logic [6:0] lower_address;
  } issue_beat_t;

  // beat after the capture stage, ready for the header
  typedef struct packed {
    logic [1:0] kind;
    logic [15:0] requester_id;
    logic [9:0] tag;
    logic [2:0] traffic_class;
    logic [2:0] attributes;
    logic [2:0] status;
    logic [11:0] byte_count;
    logic [6:0] lower_address;
    logic [4:0] length;
  } completion_beat_t;

endpackage
