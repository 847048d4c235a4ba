module hsel_candidate_buffer
  import hsel_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        core_rst_n,
  input  logic                                        write_a,
  input  logic                                        write_b,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2*NUM_LAYERS*HIT_BITS-1:0]            candidate_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2*NUM_LAYERS-1:0]                     candidate_valid,
  input  logic [TAG_BITS-1:0]                         candidate_tag,
  input  logic [INTERCEPT_BITS-1:0]                   candidate_intercept,
  input  logic signed [SLOPE_BITS-1:0]                candidate_slope,
  input  logic [SEQ_BITS-1:0]                         candidate_sequence,
  output logic                                        occupied,
  output logic [LAYER_BITS-1:0]                       slot_layer,
  output logic                                        select_live,
  output logic                                        select_valid,
  output logic                                        select_first,
  output logic                                        select_last,
  output logic [LAYER_BITS-1:0]                       select_layer,
  output logic [TUBE_BITS-1:0]                        select_tube,
  output logic [DRIFT_BITS-1:0]                       select_drift,
  output logic [TAG_BITS-1:0]                         select_tag,
  output logic [INTERCEPT_BITS-1:0]                   select_intercept,
  output logic signed [SLOPE_BITS-1:0]                select_slope,
  output logic [SEQ_BITS-1:0]                         select_sequence,
  output logic [3:0]                                  partner_valid,
  output logic [3:0][TUBE_BITS-1:0]                   partner_tube,
  output logic [3:0][DRIFT_BITS-1:0]                  partner_drift
);

  hit_t [2*NUM_LAYERS-1:0] incoming;

  logic [NUM_LAYERS-1:0][1:0][TUBE_BITS-1:0]  word_a_tube;
  logic [NUM_LAYERS-1:0][1:0][DRIFT_BITS-1:0] word_a_drift;
  logic [2*NUM_LAYERS-1:0]                    word_a_valid;
  logic [NUM_LAYERS-1:0][1:0][TUBE_BITS-1:0]  word_b_tube;
  logic [NUM_LAYERS-1:0][1:0][DRIFT_BITS-1:0] word_b_drift;
  logic [2*NUM_LAYERS-1:0]                    word_b_valid;

  logic [TAG_BITS-1:0]                        road_a_tag;
  logic [INTERCEPT_BITS-1:0]                  road_a_intercept;
  logic signed [SLOPE_BITS-1:0]               road_a_slope;
  logic [SEQ_BITS-1:0]                        road_a_sequence;
  logic [TAG_BITS-1:0]                        road_b_tag;
  logic [INTERCEPT_BITS-1:0]                  road_b_intercept;
  logic signed [SLOPE_BITS-1:0]               road_b_slope;
  logic [SEQ_BITS-1:0]                        road_b_sequence;

  logic                                       waiting;
  logic                                       selecting;
  logic [4:0]                                 slot;
  logic                                       slot_half;
  logic                                       slot_way;
  logic [LAYER_BITS-1:0]                      partner_layer;

  assign incoming = candidate_data;

  // word capture
  // Only tube and drift time are kept. The layer comes from the slot number, and the tag and
  // valid bit were already used by the fetch.
  always_ff @(posedge clk) begin
    if (write_a) begin
      for (int l = 0; l < NUM_LAYERS; l++) begin
        for (int w = 0; w < 2; w++) begin
          word_a_tube[l][w] <= incoming[2*l+w].tube;
          word_a_drift[l][w] <= incoming[2*l+w].drift;
        end
      end
    end
    if (write_b) begin
      for (int l = 0; l < NUM_LAYERS; l++) begin
        for (int w = 0; w < 2; w++) begin
          word_b_tube[l][w] <= incoming[2*l+w].tube;
          word_b_drift[l][w] <= incoming[2*l+w].drift;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      word_a_valid <= '0;
      word_b_valid <= '0;
    end else begin
      if (write_a) begin
        word_a_valid <= candidate_valid;
      end
      if (write_b) begin
        word_b_valid <= candidate_valid;
      end
    end
  end

  // road fields
  // The next road's word A lands at the edge that starts slot 31 of this one, so the select
  // stage reads a copy that is taken with word B.
  always_ff @(posedge clk) begin
    if (write_a) begin
      road_a_tag <= candidate_tag;
      road_a_intercept <= candidate_intercept;
      road_a_slope <= candidate_slope;
      road_a_sequence <= candidate_sequence;
    end
    if (write_b) begin
      road_b_tag <= road_a_tag;
      road_b_intercept <= road_a_intercept;
      road_b_slope <= road_a_slope;
      road_b_sequence <= road_a_sequence;
    end
  end

  // slot counter
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
      selecting <= 1'b0;
      slot <= '0;
    end else begin
      if (write_a) begin
        waiting <= 1'b1;
      end else if (write_b) begin
        waiting <= 1'b0;
      end
      if (write_b) begin
        selecting <= 1'b1;
        slot <= '0;
      end else if (selecting) begin
        selecting <= (slot != 5'd31);
        slot <= slot + 5'd1;
      end
    end
  end

  // word B follows word A, and word A of the next road comes no earlier than slot 30
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) write_b |-> waiting);
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) write_a |-> !waiting && (!selecting || slot >= 5'd30));

  assign occupied = waiting | selecting;
  assign slot_layer = slot[4:2];
  assign slot_half = slot[1];
  assign slot_way = slot[0];
  assign partner_layer = slot_layer ^ 3'd1;

  // select stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_live <= 1'b0;
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_live <= selecting;
      select_valid <= selecting & (slot_half ? word_b_valid[2*slot_layer+slot_way] : word_a_valid[2*slot_layer+slot_way]);
      select_first <= selecting & (slot == 5'd0);
      select_last <= selecting & (slot == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    select_layer <= slot_layer;
    select_tube <= slot_half ? word_b_tube[slot_layer][slot_way] : word_a_tube[slot_layer][slot_way];
    select_drift <= slot_half ? word_b_drift[slot_layer][slot_way] : word_a_drift[slot_layer][slot_way];
    select_tag <= road_b_tag;
    select_intercept <= road_b_intercept;
    select_slope <= road_b_slope;
    select_sequence <= road_b_sequence;
  end

  // partner layer, latched at the first slot of each layer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      partner_valid <= '0;
    end else if (selecting && slot[1:0] == 2'd0) begin
      partner_valid <= {word_b_valid[2*partner_layer+:2], word_a_valid[2*partner_layer+:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (selecting && slot[1:0] == 2'd0) begin
      partner_tube[0] <= word_a_tube[partner_layer][0];
      partner_tube[1] <= word_a_tube[partner_layer][1];
      partner_tube[2] <= word_b_tube[partner_layer][0];
      partner_tube[3] <= word_b_tube[partner_layer][1];
      partner_drift[0] <= word_a_drift[partner_layer][0];
      partner_drift[1] <= word_a_drift[partner_layer][1];
      partner_drift[2] <= word_b_drift[partner_layer][0];
      partner_drift[3] <= word_b_drift[partner_layer][1];
    end
  end

endmodule
