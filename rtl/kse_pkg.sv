// Message formats and sizes shared by the scope evaluator units.
package kse_pkg;

  // SIZES
  localparam int SLOTS = 64;
  localparam int COMPILE_REGISTERS = 8;
  localparam int WINDOW_ENTRIES = 32;
  localparam int DUE_STORE_ENTRIES = 32;
  localparam int LANE_QUEUE_ENTRIES = 16;
  localparam int SHADOW_BANKS = 4;
  localparam int SHADOW_ROWS = 256;
  localparam int TABLE_ROWS = 128;
  localparam int EVENT_FIFO_DEPTH = 8;
  localparam int MAX_CREDITS = 31;
  localparam int EGRESS_ENTRIES = 8;
  localparam int COMPILE_STEPS = 128;

  // INGRESS TAGS
  localparam logic [3:0] TAG_NEW = 4'h1;
  localparam logic [3:0] TAG_INSTALL = 4'h2;
  localparam logic [3:0] TAG_RELEASE = 4'h3;
  localparam logic [3:0] TAG_CONFIG = 4'h4;

  localparam int TAG_MSB = 255;
  localparam int TAG_LSB = 252;

  // NEW ORDER FIELDS
  localparam int ORDER_HANDLE_LSB = 0;
  localparam int ORDER_FIRM_LSB = 32;
  localparam int ORDER_TRADER_LSB = 39;
  localparam int ORDER_GROUP_LSB = 47;
  localparam int ORDER_SIDE_BIT = 54;
  localparam int ORDER_KEY_BITS = 55;

  // INSTALL FIELDS
  localparam int INSTALL_SLOT_LSB = 0;
  localparam int INSTALL_KIND_BIT = 6;
  localparam int INSTALL_FIRM_LSB = 7;
  localparam int INSTALL_FIRM_ANY_BIT = 14;
  localparam int INSTALL_TRADER_LSB = 15;
  localparam int INSTALL_TRADER_ANY_BIT = 23;
  localparam int INSTALL_SIDE_MASK_LSB = 24;
  localparam int INSTALL_GROUP_MASK_LSB = 26;

  localparam logic KIND_CANCEL_ALL = 1'b0;
  localparam logic KIND_BLOCK_NEW = 1'b1;

  // CONFIG FIELDS
  localparam int CONFIG_STATUS_CLEAR_BIT = 0;
  localparam int CONFIG_STATUS_REPORT_BIT = 1;

  // EVENT RECORDS
  localparam int RECORD_BITS = 21;
  localparam int RECORDS_PER_WORD = 3;
  localparam logic [1:0] RECORD_NONE = 2'd0;
  localparam logic [1:0] RECORD_REST = 2'd1;
  localparam logic [1:0] RECORD_DONE = 2'd2;
  localparam logic [1:0] RECORD_GONE = 2'd3;

  // CANCEL WORDS
  localparam logic [1:0] WORD_CANCEL = 2'd1;
  localparam logic [1:0] WORD_SWEEP_DONE = 2'd2;
  localparam logic [1:0] WORD_STATUS = 2'd3;

  localparam logic [3:0] REASON_INSTALL_REFUSED = 4'd1;
  localparam logic [3:0] REASON_RELEASE_REFUSED = 4'd2;
  localparam logic [3:0] REASON_PROTOCOL_ERROR = 4'd3;
  localparam logic [3:0] REASON_REPORT = 4'd4;

  typedef struct packed {
    logic side;
    logic [6:0] group;
    logic [7:0] trader;
    logic [6:0] firm;
    logic [31:0] handle;
  } order_key_t;

  typedef struct packed {
    logic [127:0] group_mask;
    logic [1:0] side_mask;
    logic trader_any;
    logic [7:0] trader;
    logic firm_any;
    logic [6:0] firm;
    logic [5:0] slot;
  } scope_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [9:0] index;
    logic [8:0] check;
  } event_record_t;

  // QUEUED CANCEL FIELDS
  typedef struct packed {
    logic [5:0] slot;
    logic [9:0] index;
    logic [31:0] handle;
  } cancel_entry_t;

  // SCOPE MATCH
  function automatic logic scope_covers(scope_t scope, order_key_t order);
    scope_covers = (scope.firm_any || scope.firm == order.firm)
                && (scope.trader_any || scope.trader == order.trader)
                && scope.group_mask[order.group]
                && scope.side_mask[order.side];
  endfunction

  // CANCEL WORD BUILDERS
  function automatic logic [63:0] cancel_word(logic [31:0] handle, logic [9:0] index, logic [5:0] slot);
    cancel_word = {WORD_CANCEL, 14'd0, slot, index, handle};
  endfunction

  function automatic logic [63:0] sweep_done_word(logic [5:0] slot);
    sweep_done_word = {WORD_SWEEP_DONE, 56'd0, slot};
  endfunction

  function automatic logic [63:0] status_word(logic [3:0] reason, logic [5:0] slot, logic [3:0] sticky);
    status_word = {WORD_STATUS, 42'd0, sticky, 6'd0, slot, reason};
  endfunction

endpackage
