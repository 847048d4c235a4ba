module hsel_extrapolate
  import hsel_pkg::*;
(
  input  logic                                clk,
  input  logic signed [SLOPE_BITS-1:0]        slope,
  input  logic [Z_BITS-1:0]                   z,
  input  logic [INTERCEPT_BITS-1:0]           intercept,
  output logic signed [INTERCEPT_BITS+1:0]    position
);

  localparam int POSITION_BITS = INTERCEPT_BITS + 2;
  localparam int HALF_BITS = Z_BITS / 2;
  localparam int PARTIAL_BITS = SLOPE_BITS + HALF_BITS;
  localparam int SUM_BITS = POSITION_BITS + 10;

  logic signed [PARTIAL_BITS-1:0]   partial_low;
  logic signed [PARTIAL_BITS-1:0]   partial_high;
  logic [INTERCEPT_BITS-1:0]        intercept_held;
  logic signed [SUM_BITS-1:0]       intercept_scaled;
  logic signed [SUM_BITS-1:0]       low_extended;
  logic signed [SUM_BITS-1:0]       high_extended;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [SUM_BITS-1:0]       sum;
  // verilator lint_on UNUSEDSIGNAL

  // partial products, z split in halves
  always_ff @(posedge clk) begin
    partial_low <= PARTIAL_BITS'(slope) * PARTIAL_BITS'($signed({1'b0, z[HALF_BITS-1:0]}));
    partial_high <= PARTIAL_BITS'(slope) * PARTIAL_BITS'($signed({1'b0, z[Z_BITS-1:HALF_BITS]}));
    intercept_held <= intercept;
  end

  // sum and floor division by 1024
  // The intercept is added at the same weight as the product, so taking the upper bits of
  // one three-operand sum gives intercept + floor(slope * z / 1024).
  assign intercept_scaled = $signed({{(SUM_BITS-INTERCEPT_BITS-10){1'b0}}, intercept_held, 10'b0});
  assign low_extended = SUM_BITS'(partial_low);
  assign high_extended = SUM_BITS'(partial_high) <<< HALF_BITS;
  assign sum = intercept_scaled + low_extended + high_extended;

  always_ff @(posedge clk) begin
    position <= sum[SUM_BITS-1:10];
  end

endmodule
