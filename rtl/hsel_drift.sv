module hsel_drift
  import hsel_pkg::*;
(
  input  logic                        clk,
  input  logic [DISTANCE_BITS-1:0]    distance,
  input  logic [SPEED_BITS-1:0]       speed,
  output logic [EXPECTED_BITS-1:0]    expected
);

  localparam int HALF_BITS = SPEED_BITS / 2;
  localparam int PARTIAL_BITS = DISTANCE_BITS + HALF_BITS;
  localparam int PRODUCT_BITS = DISTANCE_BITS + SPEED_BITS;

  logic [PARTIAL_BITS-1:0]    partial_low;
  logic [PARTIAL_BITS-1:0]    partial_high;
  logic [PRODUCT_BITS-1:0]    product;

  // partial products, speed split in halves
  always_ff @(posedge clk) begin
    partial_low <= PARTIAL_BITS'(distance) * PARTIAL_BITS'(speed[HALF_BITS-1:0]);
    partial_high <= PARTIAL_BITS'(distance) * PARTIAL_BITS'(speed[SPEED_BITS-1:HALF_BITS]);
  end

  // sum, quarter, saturate
  assign product = PRODUCT_BITS'(partial_low) + (PRODUCT_BITS'(partial_high) << HALF_BITS);

  always_ff @(posedge clk) begin
    if (product >= PRODUCT_BITS'(4 << EXPECTED_BITS)) begin
      expected <= '1;
    end else begin
      expected <= product[EXPECTED_BITS+1:2];
    end
  end

endmodule
