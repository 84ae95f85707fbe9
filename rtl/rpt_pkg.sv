// Cameron-RPT package

package rpt_pkg;

  // sizing
  localparam int LANE_FIFO_DEPTH = 6;
  localparam int WINDOW_DEPTH = 4;
  localparam int CREDIT_POOL = 12;

  // structure
  localparam int LANES = 4;
  localparam int SLOTS_PER_LANE = 2;
  localparam int SLOTS = LANES * SLOTS_PER_LANE;
  localparam int PORTS = 4;
  localparam int BUCKETS = 256;

  // widths
  localparam int KEY_BITS = 64;
  localparam int PAIR_BITS = 128;
  localparam int INDEX_BITS = 32;
  localparam int ENTRY_BITS = PAIR_BITS + INDEX_BITS;
  localparam int RESPONSE_BITS = 64;

  // scan chains per level
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int SCATTER_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + SCATTER_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // record opcodes
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_PREFIX_WRITE = 4'h1;
  localparam logic [3:0] OP_PREFIX_READ = 4'h2;
  localparam logic [3:0] OP_SPLITTER_WRITE = 4'h3;
  localparam logic [3:0] OP_SPLITTER_READ = 4'h4;
  localparam logic [3:0] OP_COUNTER_WRITE = 4'h5;
  localparam logic [3:0] OP_COUNTER_READ = 4'h6;
  localparam logic [3:0] OP_SET_MODE = 4'h8;
  localparam logic [3:0] OP_PREFIX_SUM = 4'h9;
  localparam logic [3:0] OP_STATUS_READ = 4'hA;

  // key formats
  localparam logic [1:0] FORMAT_UNSIGNED = 2'd0;
  localparam logic [1:0] FORMAT_SIGNED = 2'd1;
  localparam logic [1:0] FORMAT_DOUBLE = 2'd2;

  // pass modes
  localparam logic PASS_COUNT = 1'b0;
  localparam logic PASS_SCATTER = 1'b1;

  // status word bits
  localparam int STATUS_BAD_RECORD = 0;
  localparam int STATUS_NEAR_WRAP = 1;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_CREDIT_ERROR = 4;
  localparam int STATUS_PASS = 8;
  localparam int STATUS_FORMAT = 9;
  localparam int STATUS_DESCENDING = 11;

  // lane pipeline beats
  typedef struct packed {
    logic pair;
    logic prefix_write;
    logic prefix_read;
    logic splitter_write;
    logic splitter_read;
    logic counter_write;
    logic counter_read;
  } beat_kind_t;

  typedef struct packed {
    logic       pass;
    logic [1:0] format;
    logic       descending;
  } beat_mode_t;

  // record header fields
  localparam int HEADER_OPCODE = 0;
  localparam int HEADER_ADDRESS = 8;
  localparam int HEADER_ARGUMENT = 16;
  localparam int RECORD_DATA = 64;

  // record header as the lanes register it for the command decoder
  localparam int OPCODE_BITS = 4;
  localparam int COMMAND_ARGUMENT_BITS = 4;

  // prefix entry fields
  localparam int ENTRY_BASE = 0;
  localparam int ENTRY_GROUP = 8;
  localparam int ENTRY_COUNT = 16;

  // response queue of beat entries
  localparam int RESPONSE_QUEUE_DEPTH = 4;

  // order-preserving key transform and its inverse
  function automatic logic [KEY_BITS-1:0] transform_key(logic [KEY_BITS-1:0] key, beat_mode_t mode);
    logic [KEY_BITS-1:0] ascending;
    case (mode.format)
      FORMAT_SIGNED: ascending = key ^ {1'b1, {(KEY_BITS-1){1'b0}}};
      FORMAT_DOUBLE: ascending = key[KEY_BITS-1] ? ~key : key ^ {1'b1, {(KEY_BITS-1){1'b0}}};
      default:       ascending = key;
    endcase
    return mode.descending ? ~ascending : ascending;
  endfunction

  function automatic logic [KEY_BITS-1:0] restore_key(logic [KEY_BITS-1:0] transformed, beat_mode_t mode);
    logic [KEY_BITS-1:0] ascending;
    ascending = mode.descending ? ~transformed : transformed;
    case (mode.format)
      FORMAT_SIGNED: return ascending ^ {1'b1, {(KEY_BITS-1){1'b0}}};
      FORMAT_DOUBLE: return ascending[KEY_BITS-1] ? ascending ^ {1'b1, {(KEY_BITS-1){1'b0}}} : ~ascending;
      default:       return ascending;
    endcase
  endfunction

endpackage
