// Global command decoder

module rpt_command
  import rpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // record headers registered by the lanes, and the argument of position 0
  input  logic [SLOTS-1:0]                     record_valid,
  input  logic [SLOTS*OPCODE_BITS-1:0]         record_opcode,
  input  logic [COMMAND_ARGUMENT_BITS-1:0]     record_argument,

  // drain and completion
  input  logic                                 lanes_busy,
  input  logic                                 status_ready,
  input  logic                                 prefix_done,

  // mode of new beats
  output beat_mode_t                           mode,

  // actions
  output logic                                 stop,
  output logic                                 status_push,
  output logic                                 status_clear,
  output logic                                 prefix_start,
  output logic                                 bad_record
);

  typedef enum logic [1:0] {
    IDLE,
    STATUS_WAIT,
    SUM_WAIT,
    SUM_RUN
  } state_t;

  state_t                           state;
  logic [OPCODE_BITS-1:0]           opcode [SLOTS];
  logic [SLOTS-1:0]                 bad_position;
  logic                             set_mode;
  logic                             status_read;
  logic                             prefix_sum;
  logic                             bad_format;

  // split the opcodes by position
  for (genvar position = 0; position < SLOTS; position++) begin : g_opcode
    assign opcode[position] = record_opcode[OPCODE_BITS*position +: OPCODE_BITS];
  end

  // decode the global record in position 0
  assign set_mode = record_valid[0] && opcode[0] == OP_SET_MODE;
  assign status_read = record_valid[0] && opcode[0] == OP_STATUS_READ;
  assign prefix_sum = record_valid[0] && opcode[0] == OP_PREFIX_SUM;
  assign bad_format = record_argument[2:1] == 2'd3;

  // mark unknown opcodes and global opcodes outside position 0
  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      if (opcode[position] <= OP_COUNTER_READ) begin
        bad_position[position] = 1'b0;
      end else if (position == 0 && (opcode[position] == OP_SET_MODE || opcode[position] == OP_PREFIX_SUM || opcode[position] == OP_STATUS_READ)) begin
        bad_position[position] = opcode[position] == OP_SET_MODE && bad_format;
      end else begin
        bad_position[position] = 1'b1;
      end
    end
  end

  assign bad_record = (bad_position & record_valid) != '0;

  // set the pass and key format
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= '0;
    end else if (set_mode && !bad_format) begin
      mode.pass <= record_argument[0];
      mode.format <= record_argument[2:1];
      mode.descending <= record_argument[3];
    end
  end

  // wait for every earlier beat to leave the counter stage, then act
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (status_read) begin
            state <= STATUS_WAIT;
          end else if (prefix_sum) begin
            state <= SUM_WAIT;
          end
        end
        STATUS_WAIT: begin
          if (status_push) begin
            state <= IDLE;
          end
        end
        SUM_WAIT: begin
          if (prefix_start) begin
            state <= SUM_RUN;
          end
        end
        SUM_RUN: begin
          if (prefix_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (status_read) begin
      status_clear <= record_argument[0];
    end
  end

  assign status_push = state == STATUS_WAIT && !lanes_busy && status_ready;
  assign prefix_start = state == SUM_WAIT && !lanes_busy;
  assign stop = status_read || prefix_sum || state != IDLE;

endmodule
