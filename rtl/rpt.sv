// Cameron-RPT range partitioner

module rpt
  import rpt_pkg::*;
(
  // clocks and reset
  input  logic                          clk,
  input  logic                          test_clk,
  input  logic                          rst_n,

  // scan
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // input stream
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_cfg,
  input  logic [SLOTS-1:0]              in_keep,
  input  logic [SLOTS*PAIR_BITS-1:0]    in_data,

  // write ports
  output logic [PORTS-1:0]              wr_valid,
  output logic [SLOTS-1:0]              wr_mask,
  output logic [SLOTS*PAIR_BITS-1:0]    wr_data,
  output logic [SLOTS*INDEX_BITS-1:0]   wr_index,
  input  logic [PORTS-1:0]              wr_credit,

  // response stream
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic [RESPONSE_BITS-1:0]      rsp_data
);

  logic                                    core_clk;
  logic                                    rst_n_sync;
  logic                                    rst;
  logic [LANES-1:0]                        hold;
  logic [LANES-1:0]                        lane_in_ready;
  logic [SLOTS-1:0]                        record_valid;
  logic [SLOTS*OPCODE_BITS-1:0]            record_opcode;
  logic [LANES*COMMAND_ARGUMENT_BITS-1:0]  record_argument;
  beat_mode_t                              mode;
  logic [SLOTS-1:0]                        full_soon;
  logic [SLOTS-1:0]                        lane_out_valid;
  logic [SLOTS*ENTRY_BITS-1:0]             lane_out_entry;
  logic [SLOTS-1:0]                        lane_out_credit;
  logic [SLOTS-1:0]                        read_valid;
  logic [SLOTS*RESPONSE_BITS-1:0]          read_data;
  logic [LANES-1:0]                        lane_busy;
  logic [LANES-1:0]                        lane_idle;
  logic                                    table_enable;
  logic [7:0]                              table_read_bucket;
  logic [SLOTS*INDEX_BITS-1:0]             table_read_data;
  logic [LANES-1:0]                        table_write;
  logic [7:0]                              table_write_bucket;
  logic [SLOTS_PER_LANE*INDEX_BITS-1:0]    table_write_data;
  logic [PORTS-1:0]                        credit_error;
  logic                                    drained;
  logic                                    idle;
  logic                                    stop;
  logic                                    status_push;
  logic                                    status_clear;
  logic                                    status_ready;
  logic                                    prefix_start;
  logic                                    prefix_done;
  logic                                    bad_record;
  logic                                    near_wrap;
  logic                                    response_request;

  // clock root and reset
  rpt_clock_mux u_clock_mux (
    .clk       (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  rpt_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  rpt_reset_register u_reset_register (
    .clk   (core_clk),
    .rst_n (rst_n_sync),
    .rst   (rst)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST = SLOTS_PER_LANE * lane;

    rpt_lane u_lane (
      .clk                (core_clk),
      .rst_n              (rst_n_sync),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[LANE_SCAN_CHAINS*lane +: LANE_SCAN_CHAINS]),
      .scan_out           (scan_out[LANE_SCAN_CHAINS*lane +: LANE_SCAN_CHAINS]),
      .in_valid           (in_valid),
      .in_ready           (lane_in_ready[lane]),
      .in_cfg             (in_cfg),
      .in_keep            (in_keep[FIRST +: SLOTS_PER_LANE]),
      .in_data            (in_data[PAIR_BITS*FIRST +: SLOTS_PER_LANE*PAIR_BITS]),
      .out_valid          (lane_out_valid[FIRST +: SLOTS_PER_LANE]),
      .out_entry          (lane_out_entry[ENTRY_BITS*FIRST +: SLOTS_PER_LANE*ENTRY_BITS]),
      .out_credit         (lane_out_credit[FIRST +: SLOTS_PER_LANE]),
      .pass               (mode.pass),
      .key_format         (mode.format),
      .descending         (mode.descending),
      .hold               (hold[lane]),
      .full_soon          (full_soon[FIRST +: SLOTS_PER_LANE]),
      .response_valid     (read_valid[FIRST +: SLOTS_PER_LANE]),
      .response_data      (read_data[RESPONSE_BITS*FIRST +: SLOTS_PER_LANE*RESPONSE_BITS]),
      .record_valid       (record_valid[FIRST +: SLOTS_PER_LANE]),
      .record_opcode      (record_opcode[OPCODE_BITS*FIRST +: SLOTS_PER_LANE*OPCODE_BITS]),
      .record_argument    (record_argument[COMMAND_ARGUMENT_BITS*lane +: COMMAND_ARGUMENT_BITS]),
      .busy               (lane_busy[lane]),
      .idle               (lane_idle[lane]),
      .table_enable       (table_enable),
      .table_read_bucket  (table_read_bucket),
      .table_read_data    (table_read_data[INDEX_BITS*FIRST +: SLOTS_PER_LANE*INDEX_BITS]),
      .table_write        (table_write[lane]),
      .table_write_bucket (table_write_bucket),
      .table_write_data   (table_write_data)
    );
  end

  // scatter partition
  rpt_scatter u_scatter (
    .clk          (core_clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[LANES*LANE_SCAN_CHAINS +: SCATTER_SCAN_CHAINS]),
    .scan_out     (scan_out[LANES*LANE_SCAN_CHAINS +: SCATTER_SCAN_CHAINS]),
    .in_valid     (lane_out_valid),
    .in_entry     (lane_out_entry),
    .in_credit    (lane_out_credit),
    .wr_valid     (wr_valid),
    .wr_mask      (wr_mask),
    .wr_data      (wr_data),
    .wr_index     (wr_index),
    .wr_credit    (wr_credit),
    .credit_error (credit_error),
    .drained      (drained)
  );

  // top chains until stitched
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = scan_in[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS];

  // commands, hold and prefix sum
  rpt_command u_command (
    .clk             (core_clk),
    .rst             (rst),
    .record_valid    (record_valid),
    .record_opcode   (record_opcode),
    .record_argument (record_argument[COMMAND_ARGUMENT_BITS-1:0]),
    .lanes_busy      (lane_busy != '0),
    .status_ready    (status_ready),
    .prefix_done     (prefix_done),
    .mode            (mode),
    .stop            (stop),
    .status_push     (status_push),
    .status_clear    (status_clear),
    .prefix_start    (prefix_start),
    .bad_record      (bad_record)
  );

  rpt_hold u_hold (
    .clk              (core_clk),
    .rst              (rst),
    .in_valid         (in_valid),
    .in_cfg           (in_cfg),
    .in_ready         (in_ready),
    .lane_in_ready    (lane_in_ready),
    .full_soon        (full_soon),
    .response_request (response_request),
    .stop             (stop),
    .hold             (hold)
  );

  rpt_prefix u_prefix (
    .clk                (core_clk),
    .rst                (rst),
    .start              (prefix_start),
    .done               (prefix_done),
    .near_wrap          (near_wrap),
    .table_enable       (table_enable),
    .table_read_bucket  (table_read_bucket),
    .table_read_data    (table_read_data),
    .table_write        (table_write),
    .table_write_bucket (table_write_bucket),
    .table_write_data   (table_write_data)
  );

  // responses and status
  assign idle = lane_idle == '1 && drained;

  rpt_response u_response (
    .clk              (core_clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .status_push      (status_push),
    .status_clear     (status_clear),
    .status_ready     (status_ready),
    .mode             (mode),
    .idle             (idle),
    .bad_record       (bad_record),
    .near_wrap        (near_wrap),
    .credit_error     (credit_error),
    .hold_request     (response_request),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data)
  );

endmodule
