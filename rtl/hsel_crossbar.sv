module hsel_crossbar
  import hsel_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic [NUM_LAYERS-1:0][63:0]        read_data,
  input  logic [2*NUM_LAYERS-1:0]            word_valid,
  input  logic [LANES-1:0]                   lane_write_a,
  input  logic [LANES-1:0]                   lane_write_b,
  input  logic [TAG_BITS-1:0]                road_tag,
  input  logic [INTERCEPT_BITS-1:0]          road_intercept,
  input  logic [SLOPE_BITS-1:0]              road_slope,
  input  logic [SEQ_BITS-1:0]                road_sequence,
  output logic [2*NUM_LAYERS*HIT_BITS-1:0]   candidate_data,
  output logic [2*NUM_LAYERS-1:0]            candidate_valid,
  output logic [LANES-1:0]                   candidate_write_a,
  output logic [LANES-1:0]                   candidate_write_b,
  output logic [TAG_BITS-1:0]                candidate_tag,
  output logic [INTERCEPT_BITS-1:0]          candidate_intercept,
  output logic [SLOPE_BITS-1:0]              candidate_slope,
  output logic [SEQ_BITS-1:0]                candidate_sequence
);

  logic [2*NUM_LAYERS*HIT_BITS-1:0] near_data;
  logic [2*NUM_LAYERS-1:0]          near_valid;
  logic [LANES-1:0]                 near_write_a;
  logic [LANES-1:0]                 near_write_b;
  logic [TAG_BITS-1:0]              near_tag;
  logic [INTERCEPT_BITS-1:0]        near_intercept;
  logic [SLOPE_BITS-1:0]            near_slope;
  logic [SEQ_BITS-1:0]              near_sequence;

  // stage beside the hit buffers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      near_valid <= '0;
      near_write_a <= '0;
      near_write_b <= '0;
    end else begin
      near_valid <= word_valid;
      near_write_a <= lane_write_a;
      near_write_b <= lane_write_b;
    end
  end

  always_ff @(posedge clk) begin
    near_data <= read_data;
    near_tag <= road_tag;
    near_intercept <= road_intercept;
    near_slope <= road_slope;
    near_sequence <= road_sequence;
  end

  // stage in the middle of the lane array
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      candidate_valid <= '0;
      candidate_write_a <= '0;
      candidate_write_b <= '0;
    end else begin
      candidate_valid <= near_valid;
      candidate_write_a <= near_write_a;
      candidate_write_b <= near_write_b;
    end
  end

  always_ff @(posedge clk) begin
    candidate_data <= near_data;
    candidate_tag <= near_tag;
    candidate_intercept <= near_intercept;
    candidate_slope <= near_slope;
    candidate_sequence <= near_sequence;
  end

endmodule
