// Response queue and status

module rpt_response
  import rpt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_mode,

  // table reads of one beat, in position order
  input  logic [SLOTS-1:0]               read_valid,
  input  logic [SLOTS*RESPONSE_BITS-1:0] read_data,

  // status word
  input  logic                           status_push,
  input  logic                           status_clear,
  output logic                           status_ready,
  input  beat_mode_t                     mode,
  input  logic                           idle,
  input  logic                           bad_record,
  input  logic                           near_wrap,
  input  logic [PORTS-1:0]               credit_error,

  // hold request
  output logic                           hold_request,

  // response stream
  output logic                           rsp_valid,
  input  logic                           rsp_ready,
  output logic [RESPONSE_BITS-1:0]       rsp_data
);

  localparam int POINTER_BITS = $clog2(RESPONSE_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(RESPONSE_QUEUE_DEPTH + 1);

  logic [SLOTS-1:0]               entry_valid [RESPONSE_QUEUE_DEPTH];
  logic [SLOTS*RESPONSE_BITS-1:0] entry_data [RESPONSE_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [COUNT_BITS-1:0]          count;
  logic                           push;
  logic                           pop;
  logic [SLOTS-1:0]               push_valid;
  logic [SLOTS*RESPONSE_BITS-1:0] push_data;
  logic [SLOTS-1:0]               taken;
  logic [SLOTS-1:0]               remaining;
  logic [SLOTS-1:0]               first;
  logic [RESPONSE_BITS-1:0]       first_word;
  logic                           load;
  logic                           rsp_valid_q;
  logic                           bad_record_sticky;
  logic                           near_wrap_sticky;
  logic [PORTS-1:0]               credit_error_sticky;
  logic [RESPONSE_BITS-1:0]       status_word;

  // form the status word
  always_comb begin
    status_word = '0;
    status_word[STATUS_BAD_RECORD] = bad_record_sticky;
    status_word[STATUS_NEAR_WRAP] = near_wrap_sticky;
    status_word[STATUS_IDLE] = idle;
    status_word[STATUS_CREDIT_ERROR +: PORTS] = credit_error_sticky;
    status_word[STATUS_PASS] = mode.pass;
    status_word[STATUS_FORMAT +: 2] = mode.format;
    status_word[STATUS_DESCENDING] = mode.descending;
  end

  // A clearing status read keeps the bits that are set in its own cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_record_sticky <= 1'b0;
      near_wrap_sticky <= 1'b0;
      credit_error_sticky <= '0;
    end else if (status_push && status_clear) begin
      bad_record_sticky <= bad_record;
      near_wrap_sticky <= near_wrap;
      credit_error_sticky <= credit_error;
    end else begin
      bad_record_sticky <= bad_record_sticky || bad_record;
      near_wrap_sticky <= near_wrap_sticky || near_wrap;
      credit_error_sticky <= credit_error_sticky | credit_error;
    end
  end

  // queue one entry per beat with reads, or the status word alone
  assign push = read_valid != '0 || status_push;
  assign push_valid = status_push ? SLOTS'(1) : read_valid;
  assign push_data = status_push ? {{((SLOTS-1)*RESPONSE_BITS){1'b0}}, status_word} : read_data;

  for (genvar entry = 0; entry < RESPONSE_QUEUE_DEPTH; entry++) begin : g_entry
    logic                           entry_clk;
    logic [SLOTS-1:0]               valid_q;
    logic [SLOTS*RESPONSE_BITS-1:0] data_q;

    rpt_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      valid_q <= push_valid;
      data_q <= push_data;
    end

    assign entry_valid[entry] = valid_q;
    assign entry_data[entry] = data_q;
  end

  // take the lowest word of the head entry that is still waiting
  assign remaining = entry_valid[read_pointer] & ~taken;
  assign first = remaining & (~remaining + 1'b1);

  always_comb begin
    first_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (first[slot]) begin
        first_word = entry_data[read_pointer][RESPONSE_BITS*slot +: RESPONSE_BITS];
      end
    end
  end

  assign load = count != '0 && (!rsp_valid_q || rsp_ready);
  assign pop = load && remaining == first;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      taken <= '0;
      rsp_valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        taken <= '0;
      end else if (load) begin
        taken <= taken | first;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (load) begin
        rsp_valid_q <= 1'b1;
      end else if (rsp_ready) begin
        rsp_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rsp_data <= first_word;
    end
  end

  assign rsp_valid = rsp_valid_q;

  // Hold the lanes while three more entries would not fit, because the hold is registered and
  // the lanes' response registers still push behind it.
  assign hold_request = count >= COUNT_BITS'(RESPONSE_QUEUE_DEPTH - 2);
  assign status_ready = count < COUNT_BITS'(RESPONSE_QUEUE_DEPTH);

endmodule
