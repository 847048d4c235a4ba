// registers of the 1.0 layout are tapped at their QN pins, hence the inverted inputs
module hsel_patch
  import hsel_pkg::*;
(
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            hit_valid,
  input  logic [3:0]      hit_flag,
  input  logic [3:0][2:0] hit_layer,
  output logic [3:0]      hit_flag_masked,
  input  logic            handover_n,
  input  logic            request_valid_n,
  input  logic            request_tag_n,
  input  logic            served_n,
  input  logic            served_tag_n,
  input  logic            request_write_n,
  input  logic [15:2]     request_address_n,
  input  logic [7:0]      request_write_data_n,
  input  logic            response_error_next,
  input  logic [31:0]     response_read_data_next,
  output logic            response_error_patched,
  output logic [31:0]     response_read_data_patched
);

  logic [4*HIT_BITS-1:0] hit_data;
  logic [4*HIT_BITS-1:0] hit_data_masked;
  logic                  start;
  logic                  ok;
  logic [31:0]           read_data;

  always_comb begin
    hit_data = '0;
    for (int i = 0; i < 4; i++) begin
      hit_data[i*HIT_BITS+31] = hit_flag[i];
      hit_data[i*HIT_BITS+28 +: 3] = hit_layer[i];
      hit_flag_masked[i] = hit_data_masked[i*HIT_BITS+31];
    end
  end

  // the control registers' start, from the same flops
  assign start = !handover_n & !request_valid_n & (served_n | (request_tag_n != served_tag_n));

  hsel_layer_mask u_layer_mask (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .hit_valid         (hit_valid),
    .hit_data          (hit_data),
    .hit_data_masked   (hit_data_masked),
    .request_start     (start),
    .request_write     (!request_write_n),
    .request_address   ({~request_address_n, 2'b00}),
    .request_write_data({24'd0, ~request_write_data_n}),
    .response_ok       (ok),
    .response_read_data(read_data)
  );

  // the 1.0 response flops answer SLVERR with zero data at these addresses
  assign response_error_patched = response_error_next & !(start & ok);
  assign response_read_data_patched = response_read_data_next | (start ? read_data : 32'd0);

endmodule
