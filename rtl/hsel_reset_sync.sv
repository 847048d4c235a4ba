module hsel_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  // assert at once, release on this clock
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan flops have no asynchronous reset, so test mode takes the pin directly
  assign reset_n_out = test_mode ? reset_n_in : stages[1];

endmodule
