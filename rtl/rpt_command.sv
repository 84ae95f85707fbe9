// Global command decoder

module rpt_command
  import rpt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // input stream
  input  logic                       in_valid,
  input  logic                       in_ready,
  input  logic                       in_cfg,
  input  logic [SLOTS-1:0]           in_keep,
  input  logic [SLOTS*PAIR_BITS-1:0] in_data,

  // drain and completion
  input  logic                       lanes_busy,
  input  logic                       status_ready,
  input  logic                       prefix_done,

  // mode of new beats
  output beat_mode_t                 mode,

  // actions
  output logic                       stop,
  output logic                       status_push,
  output logic                       status_clear,
  output logic                       prefix_start,
  output logic                       bad_record
);

  typedef enum logic [1:0] {
    IDLE,
    STATUS_WAIT,
    SUM_WAIT,
    SUM_RUN
  } state_t;

  state_t           state;
  logic             command_valid;
  logic [SLOTS-1:0] keep;
  logic [3:0]       opcode [SLOTS];
  logic [7:0]       argument;
  logic [SLOTS-1:0] bad_position;
  logic             set_mode;
  logic             status_read;
  logic             prefix_sum;
  logic             bad_format;

  // capture the opcodes of every configuration beat
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= in_valid && in_ready && in_cfg;
    end
  end

  always_ff @(posedge clk) begin
    keep <= in_keep;
    argument <= in_data[HEADER_ARGUMENT +: 8];
    for (int position = 0; position < SLOTS; position++) begin
      opcode[position] <= in_data[PAIR_BITS*position + HEADER_OPCODE +: 4];
    end
  end

  // decode the global record in position 0
  assign set_mode = command_valid && keep[0] && opcode[0] == OP_SET_MODE;
  assign status_read = command_valid && keep[0] && opcode[0] == OP_STATUS_READ;
  assign prefix_sum = command_valid && keep[0] && opcode[0] == OP_PREFIX_SUM;
  assign bad_format = argument[2:1] == 2'd3;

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

  assign bad_record = command_valid && (bad_position & keep) != '0;

  // set the pass and key format
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= '0;
    end else if (set_mode && !bad_format) begin
      mode.pass <= argument[0];
      mode.format <= argument[2:1];
      mode.descending <= argument[3];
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
      status_clear <= argument[0];
    end
  end

  assign status_push = state == STATUS_WAIT && !lanes_busy && status_ready;
  assign prefix_start = state == SUM_WAIT && !lanes_busy;
  assign stop = status_read || prefix_sum || state != IDLE;

endmodule
