// Cameron-RPT reference model

package rpt_model;

  // block shape
  localparam int MODEL_SLOTS = 8;
  localparam int MODEL_PORTS = 4;
  localparam int MODEL_BUCKETS = 256;
  localparam int MODEL_GROUPS = 64;
  localparam int MODEL_POOL = 12;

  // record opcodes
  localparam bit [3:0] NOP = 4'h0;
  localparam bit [3:0] PREFIX_WRITE = 4'h1;
  localparam bit [3:0] PREFIX_READ = 4'h2;
  localparam bit [3:0] SPLITTER_WRITE = 4'h3;
  localparam bit [3:0] SPLITTER_READ = 4'h4;
  localparam bit [3:0] COUNTER_WRITE = 4'h5;
  localparam bit [3:0] COUNTER_READ = 4'h6;
  localparam bit [3:0] SET_MODE = 4'h8;
  localparam bit [3:0] PREFIX_SUM = 4'h9;
  localparam bit [3:0] STATUS_READ = 4'hA;

  // key formats
  localparam bit [1:0] UNSIGNED = 2'd0;
  localparam bit [1:0] SIGNED = 2'd1;
  localparam bit [1:0] DOUBLE = 2'd2;

  // status word bits
  localparam int BAD_RECORD = 0;
  localparam int NEAR_WRAP = 1;
  localparam int IDLE = 2;
  localparam int CREDIT_ERROR = 4;
  localparam int PASS = 8;
  localparam int FORMAT = 9;
  localparam int DESCENDING = 11;

  typedef struct {
    bit [63:0] data;
    bit [63:0] mask;
    bit        is_status;
    longint    beat;
  } response_t;

  typedef struct {
    bit [31:0]  index;
    bit [127:0] pair;
    int         slot;
    int         bucket;
    longint     beat;
  } placement_t;

  // Build one configuration record
  function automatic bit [127:0] make_record(bit [3:0] opcode, bit [7:0] address, bit [7:0] argument,
                                             bit [63:0] data);
    bit [63:0] header;
    header = '0;
    header[3:0] = opcode;
    header[15:8] = address;
    header[23:16] = argument;
    return {data, header};
  endfunction

  // Build a SET_MODE argument
  function automatic bit [7:0] mode_argument(bit pass, bit [1:0] format, bit descending);
    return {4'b0, descending, format, pass};
  endfunction

  // Build a prefix entry
  function automatic bit [63:0] make_prefix_entry(bit [7:0] base, bit [5:0] group, bit [2:0] count);
    bit [63:0] entry;
    entry = '0;
    entry[7:0] = base;
    entry[13:8] = group;
    entry[18:16] = count;
    return entry;
  endfunction

  // Order-preserving key transform
  function automatic bit [63:0] transform_key(bit [63:0] key, bit [1:0] format, bit descending);
    bit [63:0] value;
    case (format)
      SIGNED: value = key ^ 64'h8000_0000_0000_0000;
      DOUBLE: value = key[63] ? ~key : key ^ 64'h8000_0000_0000_0000;
      default: value = key;
    endcase
    if (descending)
      value = ~value;
    return value;
  endfunction

  function automatic bit is_global(bit [3:0] opcode);
    return opcode == SET_MODE || opcode == PREFIX_SUM || opcode == STATUS_READ;
  endfunction

  function automatic bit is_table_op(bit [3:0] opcode);
    return opcode >= PREFIX_WRITE && opcode <= COUNTER_READ;
  endfunction

  class rpt_reference;

    // tables, with a flag for every entry whose content is known
    bit [63:0] prefix_table [MODEL_SLOTS][MODEL_BUCKETS];
    bit [63:0] splitter_table [MODEL_SLOTS][MODEL_GROUPS][4];
    bit [63:0] staging [MODEL_SLOTS][3];
    bit [31:0] counters [MODEL_SLOTS][MODEL_BUCKETS];
    bit prefix_known [MODEL_SLOTS][MODEL_BUCKETS];
    bit splitter_known [MODEL_SLOTS][MODEL_GROUPS][4];
    bit staging_known [MODEL_SLOTS][3];
    bit counter_known [MODEL_SLOTS][MODEL_BUCKETS];

    // mode and sticky status
    bit pass_mode;
    bit [1:0] key_format;
    bit descending;
    bit bad_record;
    bit near_wrap;
    bit [MODEL_PORTS-1:0] credit_error;

    // Revision B sets NEAR_WRAP; revision A reads it as 0
    bit near_wrap_enabled;

    // outputs that the block owes, oldest first
    response_t responses[$];
    placement_t placements[$];

    longint beat_count;
    int unknown_uses;

    function new();
      near_wrap_enabled = 0;
      beat_count = 0;
      unknown_uses = 0;
      forget_tables();
      reset();
    endfunction

    // Apply the block reset, which keeps the tables
    function void reset();
      pass_mode = 0;
      key_format = UNSIGNED;
      descending = 0;
      bad_record = 0;
      near_wrap = 0;
      credit_error = '0;
      responses.delete();
      placements.delete();
    endfunction

    // Mark every table entry unknown
    function void forget_tables();
      foreach (prefix_known[s, a]) prefix_known[s][a] = 0;
      foreach (splitter_known[s, g, i]) splitter_known[s][g][i] = 0;
      foreach (staging_known[s, i]) staging_known[s][i] = 0;
      forget_counters();
    endfunction

    function void forget_counters();
      foreach (counter_known[s, b]) counter_known[s][b] = 0;
    endfunction

    function void note_credit_error(int port);
      credit_error[port] = 1;
    endfunction

    // Bucket of a transformed key in one slot
    function int bucket_of(int slot, bit [63:0] transformed);
      bit [63:0] entry;
      int group;
      int count;
      int bucket;
      entry = prefix_table[slot][transformed[63:56]];
      if (!prefix_known[slot][transformed[63:56]])
        unknown_uses++;
      group = entry[13:8];
      count = entry[18:16];
      if (count > 4)
        count = 4;
      bucket = entry[7:0];
      for (int i = 0; i < count; i++) begin
        if (!splitter_known[slot][group][i])
          unknown_uses++;
        if (splitter_table[slot][group][i] <= transformed)
          bucket++;
      end
      return bucket % MODEL_BUCKETS;
    endfunction

    function bit [63:0] status_word();
      bit [63:0] word;
      word = '0;
      word[BAD_RECORD] = bad_record;
      word[NEAR_WRAP] = near_wrap;
      word[CREDIT_ERROR +: MODEL_PORTS] = credit_error;
      word[PASS] = pass_mode;
      word[FORMAT +: 2] = key_format;
      word[DESCENDING] = descending;
      return word;
    endfunction

    function void push_response(bit [63:0] data, bit [63:0] mask, bit is_status);
      response_t response;
      response.data = data;
      response.mask = mask;
      response.is_status = is_status;
      response.beat = beat_count;
      responses.push_back(response);
    endfunction

    // Replace every counter with the sum of those before it, bucket-major and slot-minor
    function void prefix_sum();
      bit [31:0] total;
      bit known;
      total = 0;
      known = 1;
      for (int b = 0; b < MODEL_BUCKETS; b++) begin
        for (int s = 0; s < MODEL_SLOTS; s++) begin
          bit [31:0] count;
          bit count_known;
          count = counters[s][b];
          count_known = counter_known[s][b];
          if (near_wrap_enabled && count_known && count[31])
            near_wrap = 1;
          counters[s][b] = total;
          counter_known[s][b] = known;
          total += count;
          known &= count_known;
        end
      end
    endfunction

    // Act on one table record of a slot
    function void table_record(int slot, bit [127:0] record);
      bit [3:0] opcode;
      bit [7:0] address;
      bit [63:0] data;
      opcode = record[3:0];
      address = record[15:8];
      data = record[127:64];
      case (opcode)
        PREFIX_WRITE: begin
          prefix_table[slot][address] = data;
          prefix_known[slot][address] = 1;
        end
        PREFIX_READ:
          push_response(prefix_table[slot][address], prefix_known[slot][address] ? '1 : '0, 0);
        SPLITTER_WRITE: begin
          if (address[1:0] != 3) begin
            staging[slot][address[1:0]] = data;
            staging_known[slot][address[1:0]] = 1;
          end else begin
            for (int i = 0; i < 3; i++) begin
              splitter_table[slot][address[7:2]][i] = staging[slot][i];
              splitter_known[slot][address[7:2]][i] = staging_known[slot][i];
            end
            splitter_table[slot][address[7:2]][3] = data;
            splitter_known[slot][address[7:2]][3] = 1;
          end
        end
        SPLITTER_READ:
          push_response(splitter_table[slot][address[7:2]][address[1:0]],
                        splitter_known[slot][address[7:2]][address[1:0]] ? '1 : '0, 0);
        COUNTER_WRITE: begin
          counters[slot][address] = data[31:0];
          counter_known[slot][address] = 1;
        end
        COUNTER_READ:
          push_response({32'b0, counters[slot][address]},
                        counter_known[slot][address] ? '1 : 64'hFFFF_FFFF_0000_0000, 0);
        default: ;
      endcase
    endfunction

    // Act on the global record of position 0
    function void global_record(bit [127:0] record);
      bit [7:0] argument;
      argument = record[23:16];
      case (record[3:0])
        SET_MODE: begin
          if (argument[2:1] == 2'd3) begin
            bad_record = 1;
          end else begin
            pass_mode = argument[0];
            key_format = argument[2:1];
            descending = argument[3];
          end
        end
        PREFIX_SUM:
          prefix_sum();
        STATUS_READ: begin
          bit [63:0] mask;
          mask = '1;
          mask[IDLE] = 0;
          push_response(status_word(), mask, 1);
          if (argument[0]) begin
            bad_record = 0;
            near_wrap = 0;
            credit_error = '0;
          end
        end
        default: ;
      endcase
    endfunction

    // Act on one configuration beat
    function void config_beat(bit [7:0] keep, bit [1023:0] data);
      bit [127:0] record;
      bit global_pending;
      bit [127:0] global_word;
      global_pending = 0;
      global_word = '0;
      for (int k = 0; k < MODEL_SLOTS; k++) begin
        if (!keep[k])
          continue;
        record = data[128*k +: 128];
        if (k == 0 && is_global(record[3:0])) begin
          global_pending = 1;
          global_word = record;
        end else if (is_table_op(record[3:0]) || record[3:0] == NOP) begin
          table_record(k, record);
        end else begin
          bad_record = 1;
        end
      end

      // Records of positions 1 to 7 act before the global one
      if (global_pending)
        global_record(global_word);
    endfunction

    // Act on one data beat
    function void data_beat(bit [7:0] keep, bit [1023:0] data);
      for (int k = 0; k < MODEL_SLOTS; k++) begin
        bit [127:0] pair;
        int bucket;
        if (!keep[k])
          continue;
        pair = data[128*k +: 128];
        bucket = bucket_of(k, transform_key(pair[63:0], key_format, descending));
        if (!counter_known[k][bucket])
          unknown_uses++;
        if (pass_mode) begin
          placement_t placement;
          placement.index = counters[k][bucket];
          placement.pair = pair;
          placement.slot = k;
          placement.bucket = bucket;
          placement.beat = beat_count;
          placements.push_back(placement);
        end
        counters[k][bucket]++;
      end
    endfunction

    // Take one accepted beat, in acceptance order
    function void accept_beat(bit cfg, bit [7:0] keep, bit [1023:0] data);
      beat_count++;
      if (cfg)
        config_beat(keep, data);
      else
        data_beat(keep, data);
    endfunction

  endclass

endpackage
