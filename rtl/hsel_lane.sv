module hsel_lane
  import hsel_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  params_t                             params,
  input  logic                                candidate_write_a,
  input  logic                                candidate_write_b,
  input  logic [2*NUM_LAYERS*HIT_BITS-1:0]    candidate_data,
  input  logic [2*NUM_LAYERS-1:0]             candidate_valid,
  input  logic [TAG_BITS-1:0]                 candidate_tag,
  input  logic [INTERCEPT_BITS-1:0]           candidate_intercept,
  input  logic signed [SLOPE_BITS-1:0]        candidate_slope,
  input  logic [SEQ_BITS-1:0]                 candidate_sequence,
  input  logic                                table_enable,
  input  logic                                table_write,
  input  logic [7:0]                          table_address,
  input  logic [31:0]                         table_write_data,
  output logic [31:0]                         table_read_data,
  output logic                                list_done,
  output logic [RECORD_BITS-1:0]              list_record,
  output logic [SEQ_BITS-1:0]                 list_sequence,
  output logic                                busy
);

  // stage 1 select, 2 and 3 extrapolate, 4 distance, 5 and 6 drift, 7 residual, 8 table read,
  // 9 score, 10 insert
  localparam int SCORE_STAGE = 9;
  localparam int POSITION_BITS = INTERCEPT_BITS + 2;
  localparam int REFERENCE_BITS = TUBE_BITS + 6;
  localparam int DIFFERENCE_BITS = POSITION_BITS + 1;
  localparam int PARTNER_SUM_BITS = DRIFT_BITS + 2;
  localparam int TUBE_DIFFERENCE_BITS = TUBE_BITS + 1;
  localparam int PARTNER_REACH = 7;
  localparam int RESIDUAL_FULL_BITS = EXPECTED_BITS + 1;

  typedef struct packed {
    logic live;
    logic valid;
    logic first;
    logic last;
  } slot_control_t;

  typedef struct packed {
    logic [LAYER_BITS-1:0] layer;
    logic [TUBE_BITS-1:0] tube;
    logic [DRIFT_BITS-1:0] drift;
    logic [TAG_BITS-1:0] tag;
    logic [SEQ_BITS-1:0] road_sequence;
  } slot_fields_t;

  logic                                       gate_enable;
  logic                                       gated_clk;

  logic                                       occupied;
  logic                                       in_flight;
  logic [LAYER_BITS-1:0]                      slot_layer;
  slot_control_t                              select_control;
  slot_fields_t                               select_fields;
  logic [INTERCEPT_BITS-1:0]                  select_intercept;
  logic signed [SLOPE_BITS-1:0]               select_slope;
  logic [Z_BITS-1:0]                          select_z;
  logic signed [OFFSET_BITS-1:0]              select_offset;
  logic [3:0]                                 partner_valid;
  logic [3:0][TUBE_BITS-1:0]                  partner_tube;
  logic [3:0][DRIFT_BITS-1:0]                 partner_drift;
  logic [SPEED_BITS-1:0]                      speed;
  logic [DRIFT_BITS-1:0]                      max_drift;
  logic [DRIFT_BITS-1:0]                      window;

  slot_control_t [SCORE_STAGE:2]              control;
  slot_fields_t [SCORE_STAGE:2]               fields;
  logic [7:2]                                 near_partner;

  logic signed [3:0][PARTNER_SUM_BITS-1:0]    partner_excess;
  logic signed [3:0][TUBE_DIFFERENCE_BITS-1:0] partner_offset;
  logic [3:0]                                 partner_within;
  logic signed [REFERENCE_BITS-1:0]           reference_2;
  logic signed [REFERENCE_BITS-1:0]           reference_3;
  logic signed [POSITION_BITS-1:0]            position_3;
  logic signed [DIFFERENCE_BITS-1:0]          difference_above;
  logic signed [DIFFERENCE_BITS-1:0]          difference_below;
  logic [DIFFERENCE_BITS-1:0]                 magnitude;
  logic                                       within_reach;
  logic [DISTANCE_BITS-1:0]                   distance_4;
  logic [EXPECTED_BITS-1:0]                   expected_6;
  logic signed [RESIDUAL_FULL_BITS-1:0]       residual_full;
  logic signed [RESIDUAL_BITS-1:0]            residual;
  logic [BIN_BITS-1:0]                        bin;
  logic [7:0]                                 lookup_address_7;
  logic [1:0]                                 byte_select_7;
  logic [1:0]                                 byte_select_8;
  logic [SCORE_BITS-1:0]                      addend_8;
  logic                                       lookup;
  logic [31:0]                                table_data;
  logic [LIKELIHOOD_BITS-1:0]                 likelihood;
  logic [SCORE_BITS:0]                        score_sum;
  logic [SCORE_BITS-1:0]                      score_9;

  entry_t                                     new_entry;
  entry_t [LIST_DEPTH-1:0]                    entries;
  logic [LIST_DEPTH-1:0]                      entry_valid;
  logic [TAG_BITS-1:0]                        list_tag;
  logic [COUNT_BITS-1:0]                      entry_count;

  // lane clock
  always_comb begin
    in_flight = select_control.live | list_done;
    for (int k = 2; k <= SCORE_STAGE; k++) begin
      in_flight = in_flight | control[k].live;
    end
  end

  assign busy = occupied | in_flight;
  assign gate_enable = ~core_rst_n | candidate_write_a | candidate_write_b | table_enable | busy;

  hsel_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // select
  hsel_candidate_buffer u_buffer (
    .clk                (gated_clk),
    .core_rst_n         (core_rst_n),
    .write_a            (candidate_write_a),
    .write_b            (candidate_write_b),
    .candidate_data     (candidate_data),
    .candidate_valid    (candidate_valid),
    .candidate_tag      (candidate_tag),
    .candidate_intercept(candidate_intercept),
    .candidate_slope    (candidate_slope),
    .candidate_sequence (candidate_sequence),
    .occupied           (occupied),
    .slot_layer         (slot_layer),
    .select_live        (select_control.live),
    .select_valid       (select_control.valid),
    .select_first       (select_control.first),
    .select_last        (select_control.last),
    .select_layer       (select_fields.layer),
    .select_tube        (select_fields.tube),
    .select_drift       (select_fields.drift),
    .select_tag         (select_fields.tag),
    .select_intercept   (select_intercept),
    .select_slope       (select_slope),
    .select_sequence    (select_fields.road_sequence),
    .partner_valid      (partner_valid),
    .partner_tube       (partner_tube),
    .partner_drift      (partner_drift)
  );

  always_ff @(posedge gated_clk) begin
    select_z <= params.z[slot_layer];
    select_offset <= params.offset[slot_layer];
  end

  // local copies of static parameters
  // The parameters come from the far side of the die and feed a multiplier and an adder
  // directly, so they are registered here. They reload at every lane edge and are current
  // from the capture of word A on, long before the first slot uses them.
  always_ff @(posedge gated_clk) begin
    speed <= params.speed;
    max_drift <= params.max_drift;
    window <= params.window;
  end

  // slot fields carried down the pipeline
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      control <= '0;
    end else begin
      control[2] <= select_control;
      for (int k = 3; k <= SCORE_STAGE; k++) begin
        control[k] <= control[k-1];
      end
      control[4].valid <= control[3].valid & within_reach;
    end
  end

  always_ff @(posedge gated_clk) begin
    fields[2] <= select_fields;
    for (int k = 3; k <= SCORE_STAGE; k++) begin
      fields[k] <= fields[k-1];
    end
  end

  // partner window check
  // Tubes 16 apart share a bucket, so a partner more than seven tubes away is one of those and
  // does not count.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      partner_excess[i] = PARTNER_SUM_BITS'(select_fields.drift) + PARTNER_SUM_BITS'(partner_drift[i]) - PARTNER_SUM_BITS'(max_drift);
      partner_offset[i] = TUBE_DIFFERENCE_BITS'(select_fields.tube) - TUBE_DIFFERENCE_BITS'(partner_tube[i]);
      partner_within[i] = partner_valid[i]
                        & ($signed(partner_excess[i]) <= $signed(PARTNER_SUM_BITS'(window)))
                        & ($signed(partner_excess[i]) >= -$signed(PARTNER_SUM_BITS'(window)))
                        & ($signed(partner_offset[i]) <= $signed(TUBE_DIFFERENCE_BITS'(PARTNER_REACH)))
                        & ($signed(partner_offset[i]) >= -$signed(TUBE_DIFFERENCE_BITS'(PARTNER_REACH)));
    end
  end

  always_ff @(posedge gated_clk) begin
    near_partner[2] <= |partner_within;
    for (int k = 3; k <= 7; k++) begin
      near_partner[k] <= near_partner[k-1];
    end
  end

  // tube centre
  always_ff @(posedge gated_clk) begin
    reference_2 <= $signed({2'b00, select_fields.tube, 4'b1000}) + REFERENCE_BITS'(select_offset);
    reference_3 <= reference_2;
  end

  // extrapolate
  hsel_extrapolate u_extrapolate (
    .clk      (gated_clk),
    .slope    (select_slope),
    .z        (select_z),
    .intercept(select_intercept),
    .position (position_3)
  );

  // distance
  assign difference_above = DIFFERENCE_BITS'(position_3) - DIFFERENCE_BITS'(reference_3);
  assign difference_below = DIFFERENCE_BITS'(reference_3) - DIFFERENCE_BITS'(position_3);
  assign magnitude = difference_above[DIFFERENCE_BITS-1] ? difference_below : difference_above;

  // a hit eight tubes or more from the road leaves the list alone, like an invalid slot
  assign within_reach = magnitude[DIFFERENCE_BITS-1:DISTANCE_BITS] == '0;

  always_ff @(posedge gated_clk) begin
    distance_4 <= magnitude[DISTANCE_BITS-1:0];
  end

  // expected drift time
  hsel_drift u_drift (
    .clk     (gated_clk),
    .distance(distance_4),
    .speed   (speed),
    .expected(expected_6)
  );

  // residual and table address
  assign residual_full = $signed({2'b00, fields[6].drift}) - $signed({1'b0, expected_6});

  always_comb begin
    if (residual_full > RESIDUAL_FULL_BITS'(127)) begin
      residual = 8'sd127;
    end else if (residual_full < -RESIDUAL_FULL_BITS'(128)) begin
      residual = -8'sd128;
    end else begin
      residual = residual_full[RESIDUAL_BITS-1:0];
    end
  end

  assign bin = {~residual[RESIDUAL_BITS-1], residual[RESIDUAL_BITS-2:1]};

  always_ff @(posedge gated_clk) begin
    lookup_address_7 <= {fields[6].layer, bin[BIN_BITS-1:2]};
    byte_select_7 <= bin[1:0];
  end

  // table read
  // The port is shared with control accesses, which only come while the lane is idle.
  assign lookup = control[7].valid;

  assert property (@(posedge gated_clk) disable iff (core_rst_n !== 1'b1) table_enable |-> !busy);

  hsel_table_ram u_table (
    .clk         (gated_clk),
    .chip_enable (table_enable | lookup),
    .write_enable(table_enable & table_write),
    .address     (table_enable ? table_address : lookup_address_7),
    .write_data  (table_write_data),
    .read_data   (table_data)
  );

  assign table_read_data = table_data;

  always_ff @(posedge gated_clk) begin
    byte_select_8 <= byte_select_7;
    addend_8 <= near_partner[7] ? params.bonus : '0;
  end

  // score
  assign likelihood = table_data[8*byte_select_8+:LIKELIHOOD_BITS];
  assign score_sum = (SCORE_BITS+1)'(likelihood) + (SCORE_BITS+1)'(addend_8);

  always_ff @(posedge gated_clk) begin
    score_9 <= score_sum[SCORE_BITS] ? '1 : score_sum[SCORE_BITS-1:0];
  end

  // insert
  assign new_entry.score = score_9;
  assign new_entry.layer = fields[SCORE_STAGE].layer;
  assign new_entry.tube = fields[SCORE_STAGE].tube;
  assign new_entry.drift = fields[SCORE_STAGE].drift;

  hsel_insert u_insert (
    .clk        (gated_clk),
    .core_rst_n (core_rst_n),
    .new_valid  (control[SCORE_STAGE].valid),
    .clear      (control[SCORE_STAGE].first),
    .new_entry  (new_entry),
    .entries    (entries),
    .entry_valid(entry_valid)
  );

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      list_done <= 1'b0;
    end else begin
      list_done <= control[SCORE_STAGE].last;
    end
  end

  always_ff @(posedge gated_clk) begin
    list_tag <= fields[SCORE_STAGE].tag;
    list_sequence <= fields[SCORE_STAGE].road_sequence;
  end

  // record
  always_comb begin
    entry_count = '0;
    for (int k = 0; k < LIST_DEPTH; k++) begin
      entry_count = entry_count + COUNT_BITS'(entry_valid[k]);
    end
  end

  always_comb begin
    list_record[RECORD_BITS-1-:TAG_BITS] = list_tag;
    list_record[RECORD_BITS-TAG_BITS-1-:COUNT_BITS] = entry_count;
    list_record[RECORD_BITS-TAG_BITS-COUNT_BITS-1-:4] = list_sequence[3:0];
    for (int k = 0; k < LIST_DEPTH; k++) begin
      list_record[LIST_DEPTH*ENTRY_BITS-1-ENTRY_BITS*k-:ENTRY_BITS] = entry_valid[k] ? entries[k] : '0;
    end
  end

endmodule
