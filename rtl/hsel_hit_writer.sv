module hsel_hit_writer
  import hsel_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic                                  hit_valid,
  input  logic [4*HIT_BITS-1:0]                 hit_data,
  input  logic [3:0]                            hit_enabled,
  output logic [NUM_LAYERS-1:0]                 write_enable,
  output logic [NUM_LAYERS-1:0][6:0]            write_address,
  output logic [NUM_LAYERS-1:0][63:0]           write_data,
  output logic [NUM_LAYERS-1:0][63:0]           write_mask,
  output logic [NUM_LAYERS-1:0]                 write_way,
  output logic [TAG_BITS-1:0]                   newest_tag,
  output logic                                  newest_known,
  output logic [NUM_LAYERS-1:0][127:0][1:0]     fill_bits,
  output logic [2:0]                            hits_stored_count,
  output logic [2:0]                            hits_dropped_count
);

  localparam int HITS = 4;
  localparam int WORDS = 128;
  localparam int CROSSINGS = 16;

  logic                          beat_valid;
  hit_t [HITS-1:0]               beat;
  hit_t [HITS-1:0]               beat_in;

  logic [HITS-1:0]               valid;
  logic [HITS-1:0]               kept;
  logic [TAG_BITS-1:0]           first_tag;
  logic [TAG_BITS-1:0]           newest_before;
  logic [HITS-1:0][TAG_BITS-1:0] ahead;
  logic [HITS-1:0][TAG_BITS-1:0] behind;
  logic [HITS-1:0]               is_ahead;
  logic [HITS-1:0][HITS-1:0]     not_below;
  logic [HITS-1:0][HITS-1:0]     far_above;
  logic [HITS-1:0]               maximal;
  logic                          any_ahead;
  logic [TAG_BITS-1:0]           peak_tag;
  logic [TAG_BITS-1:0]           advance;
  logic [TAG_BITS-1:0]           newest_after;
  logic [HITS-1:0]               stale;
  logic [CROSSINGS-1:0]          entered;
  logic [2:0]                    valid_count;

  logic [NUM_LAYERS-1:0]         layer_has_hit;
  logic [NUM_LAYERS-1:0][6:0]    layer_word;
  logic [NUM_LAYERS-1:0][31:0]   layer_hit;
  logic [NUM_LAYERS-1:0]         layer_ahead;
  logic [NUM_LAYERS-1:0]         layer_stale;
  logic [NUM_LAYERS-1:0][1:0]    occupied;
  logic [NUM_LAYERS-1:0]         store;
  logic [NUM_LAYERS-1:0]         way;

  logic [TAG_BITS-1:0]           newest_early;
  logic                          known_early;
  logic [CROSSINGS-1:0]          commit_entered;
  logic [2:0]                    commit_valid_count;
  logic [NUM_LAYERS-1:0][31:0]   commit_hit;

  logic [NUM_LAYERS-1:0][WORDS-1:0][1:0] fill_next;

  // port register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat <= hit_data;
  end

  // hits of masked layers go on as hits without their valid bit
  always_comb begin
    beat_in = beat;
    for (int i = 0; i < HITS; i++) begin
      beat_in[i].valid = beat[i].valid & hit_enabled[i];
    end
  end

  // valid hits, one per layer
  always_comb begin
    for (int i = 0; i < HITS; i++) begin
      valid[i] = beat_valid & beat_in[i].valid;
    end
    for (int i = 0; i < HITS; i++) begin
      kept[i] = valid[i];
      for (int j = 0; j < i; j++) begin
        if (valid[j] && beat_in[j].layer == beat_in[i].layer) begin
          kept[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < HITS; i++) begin
      valid_count = valid_count + {2'd0, valid[i]};
    end
  end

  // newest tag before this beat
  always_comb begin
    first_tag = beat_in[0].tag;
    for (int i = HITS - 1; i >= 0; i--) begin
      if (valid[i]) begin
        first_tag = beat_in[i].tag;
      end
    end
  end

  assign newest_before = known_early ? newest_early : first_tag;

  // tag order within the beat
  // hits that are ahead lie within 127 crossings of the newest tag, where the sign of a plain
  // tag difference orders them. this keeps the compares off the newest-tag loop
  always_comb begin
    logic [TAG_BITS-1:0] difference;
    for (int m = 0; m < HITS; m++) begin
      for (int j = 0; j < HITS; j++) begin
        difference = beat_in[m].tag - beat_in[j].tag;
        not_below[m][j] = ~difference[7];
        far_above[m][j] = difference > 8'd15;
      end
    end
  end

  // advance of the newest tag
  always_comb begin
    for (int i = 0; i < HITS; i++) begin
      ahead[i] = beat_in[i].tag - newest_before;
      behind[i] = newest_before - beat_in[i].tag;
      is_ahead[i] = kept[i] & (ahead[i] != '0) & ~ahead[i][7];
    end
    for (int m = 0; m < HITS; m++) begin
      maximal[m] = is_ahead[m];
      for (int j = 0; j < HITS; j++) begin
        if (j != m && is_ahead[j] && !not_below[m][j]) begin
          maximal[m] = 1'b0;
        end
      end
    end
    any_ahead = |is_ahead;
    peak_tag = '0;
    advance = '0;
    for (int m = 0; m < HITS; m++) begin
      peak_tag = peak_tag | ({TAG_BITS{maximal[m]}} & beat_in[m].tag);
      advance = advance | ({TAG_BITS{maximal[m]}} & ahead[m]);
    end
    newest_after = any_ahead ? peak_tag : newest_before;
  end

  // stale hits
  always_comb begin
    logic stale_behind_peak;
    for (int i = 0; i < HITS; i++) begin
      stale_behind_peak = 1'b0;
      for (int m = 0; m < HITS; m++) begin
        stale_behind_peak = stale_behind_peak | (maximal[m] & far_above[m][i]);
      end
      stale[i] = any_ahead ? stale_behind_peak : behind[i] > 8'd15;
    end
  end

  // crossing slots entered by the advance
  always_comb begin
    logic [3:0] offset;
    for (int slot = 0; slot < CROSSINGS; slot++) begin
      offset = 4'(slot) - newest_before[3:0] - 4'd1;
      entered[slot] = any_ahead & ((advance[7:4] != '0) | (offset < advance[3:0]));
    end
  end

  // kept hit of each layer
  always_comb begin
    logic select;
    for (int l = 0; l < NUM_LAYERS; l++) begin
      layer_has_hit[l] = 1'b0;
      layer_word[l] = '0;
      layer_hit[l] = '0;
      layer_ahead[l] = 1'b0;
      layer_stale[l] = 1'b0;
      for (int i = 0; i < HITS; i++) begin
        select = kept[i] & (beat_in[i].layer == 3'(l));
        layer_has_hit[l] = layer_has_hit[l] | select;
        layer_word[l] = layer_word[l] | ({7{select}} & {beat_in[i].tag[3:0], beat_in[i].tube[3:1]});
        layer_hit[l] = layer_hit[l] | ({32{select}} & {beat_in[i][31:2], 2'b00});
        layer_ahead[l] = layer_ahead[l] | (select & is_ahead[i]);
        layer_stale[l] = layer_stale[l] | (select & stale[i]);
      end
    end
  end

  // free way, with the beat that commits at the next edge forwarded
  // a hit that is ahead always lands in a slot that this beat clears
  always_comb begin
    logic [1:0] occupied_before;
    for (int l = 0; l < NUM_LAYERS; l++) begin
      occupied_before = fill_bits[l][layer_word[l]];
      if (commit_entered[layer_word[l][6:3]]) begin
        occupied_before = 2'b00;
      end
      if (write_enable[l] && write_address[l] == layer_word[l]) begin
        occupied_before[write_way[l]] = 1'b1;
      end
      occupied[l] = layer_ahead[l] ? 2'b00 : occupied_before;
      store[l] = layer_has_hit[l] & ~layer_stale[l] & ~(&occupied[l]);
      way[l] = occupied[l][0];
    end
  end

  // newest tag, one edge ahead of the committed copy
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      newest_early <= '0;
      known_early <= 1'b0;
    end else if (|valid) begin
      newest_early <= newest_after;
      known_early <= 1'b1;
    end
  end

  // commit stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_enable <= '0;
      commit_entered <= '0;
      commit_valid_count <= '0;
      newest_tag <= '0;
      newest_known <= 1'b0;
    end else begin
      write_enable <= store;
      commit_entered <= entered;
      commit_valid_count <= valid_count;
      newest_tag <= newest_early;
      newest_known <= known_early;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= layer_word;
    write_way <= way;
    commit_hit <= layer_hit;
  end

  // buffer write ports
  always_comb begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      write_data[l] = {commit_hit[l], commit_hit[l]};
      write_mask[l] = {{32{write_way[l]}}, {32{~write_way[l]}}};
    end
  end

  // fill bits
  always_comb begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      for (int w = 0; w < WORDS; w++) begin
        fill_next[l][w] = fill_bits[l][w];
        if (commit_entered[w / 8]) begin
          fill_next[l][w] = 2'b00;
        end
        if (write_enable[l] && write_address[l] == 7'(w)) begin
          fill_next[l][w][write_way[l]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_bits <= '0;
    end else begin
      fill_bits <= fill_next;
    end
  end

  // hit counts
  always_comb begin
    hits_stored_count = '0;
    for (int l = 0; l < NUM_LAYERS; l++) begin
      hits_stored_count = hits_stored_count + {2'd0, write_enable[l]};
    end
    hits_dropped_count = commit_valid_count - hits_stored_count;
  end

endmodule
