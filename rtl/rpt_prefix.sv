// Prefix-sum engine

module rpt_prefix
  import rpt_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   start,
  output logic                                   done,
  output logic                                   near_wrap,

  // counter table ports of the lanes
  output logic                                   table_enable,
  output logic [7:0]                             table_read_bucket,
  input  logic [LANES*SLOTS_PER_LANE*INDEX_BITS-1:0] table_read_data,
  output logic [LANES-1:0]                       table_write,
  output logic [7:0]                             table_write_bucket,
  output logic [SLOTS_PER_LANE*INDEX_BITS-1:0]   table_write_data
);

  localparam int STEP_BITS = 10;

  // one step reads both counters of one bucket in one lane
  typedef struct packed {
    logic       valid;
    logic [7:0] bucket;
    logic [1:0] lane;
  } step_t;

  logic [STEP_BITS-1:0]  step;
  logic                  issuing;
  step_t                 issued;
  step_t                 port_stage;
  step_t                 read_stage;
  step_t                 data_stage;
  step_t                 count_stage;
  step_t                 sum_stage;
  logic [INDEX_BITS-1:0] first_count;
  logic [INDEX_BITS-1:0] second_count;
  logic [INDEX_BITS-1:0] pair_first;
  logic [INDEX_BITS-1:0] pair_sum;
  logic [INDEX_BITS-1:0] running;

  // issue buckets in bucket-major, slot-minor order
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      step <= '0;
      table_enable <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      step <= '0;
      table_enable <= 1'b1;
    end else begin
      if (issuing) begin
        step <= step + 1'b1;
      end
      if (issuing && step == '1) begin
        issuing <= 1'b0;
      end
      if (done) begin
        table_enable <= 1'b0;
      end
    end
  end

  assign issued.valid = issuing;
  assign issued.bucket = step[STEP_BITS-1:2];
  assign issued.lane = step[1:0];
  assign table_read_bucket = issued.bucket;

  // follow each read through the lane's port register, the macro and the lane's read register
  always_ff @(posedge clk) begin
    if (rst) begin
      port_stage.valid <= 1'b0;
      read_stage.valid <= 1'b0;
      data_stage.valid <= 1'b0;
      count_stage.valid <= 1'b0;
      sum_stage.valid <= 1'b0;
    end else begin
      port_stage.valid <= issued.valid;
      read_stage.valid <= port_stage.valid;
      data_stage.valid <= read_stage.valid;
      count_stage.valid <= data_stage.valid;
      sum_stage.valid <= count_stage.valid;
    end
  end

  always_ff @(posedge clk) begin
    port_stage.bucket <= issued.bucket;
    port_stage.lane <= issued.lane;
    read_stage.bucket <= port_stage.bucket;
    read_stage.lane <= port_stage.lane;
    data_stage.bucket <= read_stage.bucket;
    data_stage.lane <= read_stage.lane;
    count_stage.bucket <= data_stage.bucket;
    count_stage.lane <= data_stage.lane;
    sum_stage.bucket <= count_stage.bucket;
    sum_stage.lane <= count_stage.lane;
  end

  // take the two counts of the lane
  always_ff @(posedge clk) begin
    first_count <= table_read_data[SLOTS_PER_LANE*INDEX_BITS*data_stage.lane +: INDEX_BITS];
    second_count <= table_read_data[SLOTS_PER_LANE*INDEX_BITS*data_stage.lane + INDEX_BITS +: INDEX_BITS];
  end

  // Add the lane's two counts a stage ahead of the running sum, so that each sum is a
  // two-operand add. A three-operand running sum misses the clock at placement.
  always_ff @(posedge clk) begin
    pair_first <= first_count;
    pair_sum <= first_count + second_count;
  end

  // write both bases and advance the running sum
  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= '0;
    end else begin
      table_write <= sum_stage.valid ? LANES'(1) << sum_stage.lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      running <= '0;
    end else if (sum_stage.valid) begin
      running <= running + pair_sum;
    end
  end

  always_ff @(posedge clk) begin
    table_write_bucket <= sum_stage.bucket;
    table_write_data <= {running + pair_first, running};
  end

  // Signal the end when the last base is at the counter table's pins, a cycle after it leaves
  // here, because every lane registers the port first.
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= table_write[LANES-1] && table_write_bucket == 8'hFF;
    end
  end

  // revision A reports no near-wrap count
  assign near_wrap = 1'b0;

endmodule
