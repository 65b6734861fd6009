// Shared widths, codes and records of the LLC tag pipeline

package llc_pkg;

  // cache geometry
  localparam int WAYS = 16;
  localparam int WAY_BITS = 4;
  localparam int SET_BITS = 9;
  localparam int BANK_SET_BITS = 8;
  localparam int TAG_BITS = 27;
  localparam int ADDR_BITS = 36;
  localparam int COUNT_BITS = 3;

  // tag macro rows: eight 32-bit entries in each of two macros
  localparam int ENTRY_BITS = 32;
  localparam int WAYS_PER_TAG_MACRO = 8;
  localparam int TAG_ROW_BITS = 256;
  localparam int COUNT_ROW_BITS = 128;

  // predictor: 64 sets of 8 ways, four ways per macro row
  localparam int PRED_SET_BITS = 6;
  localparam int PRED_WAYS = 8;
  localparam int PRED_TAG_BITS = 13;
  localparam int PRED_ENTRY_BITS = 16;
  localparam int PRED_ROW_BITS = 64;

  // field widths at the ports
  localparam int TXN_BITS = 12;
  localparam int SRC_BITS = 8;
  localparam int OPCODE_BITS = 4;

  // line states
  localparam logic [2:0] STATE_INVALID = 3'd0;
  localparam logic [2:0] STATE_SHARED = 3'd1;
  localparam logic [2:0] STATE_EXCLUSIVE = 3'd2;
  localparam logic [2:0] STATE_MODIFIED = 3'd3;
  localparam logic [2:0] STATE_FILL_PENDING = 3'd4;
  localparam logic [2:0] STATE_PENDING_MODIFIED = 3'd5;
  localparam logic [2:0] STATE_PENDING_FLUSHED = 3'd6;
  localparam logic [2:0] STATE_ERROR = 3'd7;

  // request opcodes
  localparam logic [3:0] OPCODE_READ = 4'h1;
  localparam logic [3:0] OPCODE_WRITEBACK = 4'h2;
  localparam logic [3:0] OPCODE_FLUSH = 4'h3;

  // sequencer command kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_PASS = 2'd2;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  // queued request, checked at the queue stage
  typedef struct packed {
    logic [TXN_BITS-1:0] txn;
    logic [SRC_BITS-1:0] src;
    logic [OPCODE_BITS-1:0] opcode;
    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;
    logic txn_error;
    logic request_error;
  } request_t;

  // fill done, bank bit removed
  typedef struct packed {
    logic [BANK_SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] way;
    logic [2:0] state;
  } fill_t;

  // response to the mesh stop, 48 bits
  typedef struct packed {
    logic [TXN_BITS-1:0] txn;
    logic hit;
    logic bypass;
    logic [WAY_BITS-1:0] way;
    logic [2:0] state;
    logic [TAG_BITS-1:0] tag;
  } response_t;

  // command to the data sequencer, 24 bits
  typedef struct packed {
    logic [SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] way;
    logic [1:0] kind;
    logic [SRC_BITS-1:0] src;
    logic writeback;
  } command_t;

  // register block settings used by the banks
  typedef struct packed {
    logic bypass_enable;
    logic predictor_update;
    logic parity_inject;
    logic [COUNT_BITS-1:0] default_count;
  } control_t;

  // one-cycle event pulses from a bank's decide stage
  typedef struct packed {
    logic lookup;
    logic hit;
    logic miss;
    logic bypass;
    logic forced_insert;
    logic pass_all_pending;
    logic fill_applied;
    logic fill_dropped;
    logic request_error;
    logic fatal;
    logic tag_parity_error;
    logic eviction;
  } bank_events_t;

  // predictor set index folded from the line tag
  function automatic logic [PRED_SET_BITS-1:0] predictor_index(input logic [TAG_BITS-1:0] tag);
    return tag[5:0] ^ tag[11:6] ^ tag[17:12] ^ tag[23:18] ^ {3'b000, tag[26:24]};
  endfunction

  // predictor partial tag folded from the line tag
  function automatic logic [PRED_TAG_BITS-1:0] predictor_tag(input logic [TAG_BITS-1:0] tag);
    return tag[12:0] ^ tag[25:13] ^ {12'b0, tag[26]};
  endfunction

  // tag entry parity: bit 0 over entry bits 13:0, bit 1 over entry bits 29:14
  function automatic logic [1:0] entry_parity(input logic [29:0] fields);
    return {^fields[29:14], ^fields[13:0]};
  endfunction

endpackage
