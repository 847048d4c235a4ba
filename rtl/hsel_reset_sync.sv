module hsel_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stages;
  logic test_mode_n;

  // the pin is sampled like any asynchronous input, so it asserts and releases on this clock
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n_in};
  end

  // The synchronizer flops stay off the scan chains, so test mode takes the pin directly. The
  // bypass is built from kit cells so that synthesis cannot add a consensus term that keeps the
  // raw pin on the output when test_mode is held low.
  INVx1_ASAP7_75t_R u_test_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(reset_n_in),
    .B1(test_mode_n),
    .B2(stages[1]),
    .Y (reset_n_out)
  );

endmodule
