module hsel_layer_mask
  import hsel_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  hit_valid,
  input  logic [4*HIT_BITS-1:0] hit_data,
  output logic [4*HIT_BITS-1:0] hit_data_masked,
  input  logic                  request_start,
  input  logic                  request_write,
  // byte offset bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           request_address,
  input  logic [31:0]           request_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  response_ok,
  output logic [31:0]           response_read_data,
  output logic                  masked_flag
);

  localparam int HITS = 4;

  logic [NUM_LAYERS-1:0] layer_mask;
  logic [31:0]           hits_masked;
  hit_t [HITS-1:0]       hits;
  logic [HITS-1:0]       masked;
  logic [HITS-1:0]       hit_masked;
  logic [2:0]            masked_count;
  logic [2:0]            masked_commit;
  logic [2:0]            masked_pending;

  // masking at the port
  // the mask acts as the beat is sampled, so a beat in flight keeps the mask it was sampled with
  assign hits = hit_data;

  always_comb begin
    hit_data_masked = hit_data;
    for (int i = 0; i < HITS; i++) begin
      masked[i] = hits[i].valid & !layer_mask[hits[i].layer];
      hit_data_masked[i*HIT_BITS+HIT_BITS-1] = hits[i].valid & layer_mask[hits[i].layer];
    end
  end

  always_comb begin
    masked_count = '0;
    for (int i = 0; i < HITS; i++) begin
      masked_count = masked_count + {2'd0, hit_masked[i]};
    end
  end

  // count pipeline
  // a beat's masked hits reach the counter at the edge at which the hit writer's counts of that
  // beat reach theirs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_masked <= '0;
      masked_commit <= '0;
      masked_pending <= '0;
      hits_masked <= '0;
    end else begin
      hit_masked <= hit_valid ? masked : '0;
      masked_commit <= masked_count;
      masked_pending <= masked_commit;
      hits_masked <= hits_masked + {29'd0, masked_pending};
    end
  end

  // register access
  logic select_layer_mask;
  logic select_hits_masked;

  assign select_layer_mask = request_address[15:2] == REG_LAYER_MASK[15:2];
  assign select_hits_masked = request_address[15:2] == REG_HITS_MASKED[15:2];
  assign response_ok = select_layer_mask | (!request_write & select_hits_masked);

  logic mask_write;

  assign mask_write = request_start & request_write & select_layer_mask;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      layer_mask <= '1;
    end else if (mask_write) begin
      layer_mask <= request_write_data[NUM_LAYERS-1:0];
    end
  end

  // sticky flag, set with the count and cleared by every mask write
  // a write wins over a count at the same edge, since that hit was judged with the old mask. the
  // flop has no reset branch of its own so that a spare flop and a few gates can build it
  always_ff @(posedge clk) begin
    masked_flag <= core_rst_n & !mask_write & (masked_flag | (masked_pending != '0));
  end

  always_comb begin
    response_read_data = '0;
    if (!request_write & select_layer_mask) begin
      response_read_data[NUM_LAYERS-1:0] = layer_mask;
    end
    if (!request_write & select_hits_masked) begin
      response_read_data = hits_masked;
    end
  end

endmodule
