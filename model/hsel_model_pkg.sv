package hsel_model_pkg;

  class hsel_model_road;
    longint accept_edge;
    bit [63:0] road;
    int lane;
    int sequence_number;
    longint words_read;
    bit counted;

    bit [9:0] z [8];
    bit [7:0] offset [8];
    bit [9:0] speed;
    bit [9:0] max_drift;
    bit [9:0] window;
    bit [8:0] bonus;
    bit [31:0] table_words [256];

    bit [31:0] candidate [32];
    bit candidate_valid [32];
  endclass

  class hsel_model;

    longint hits_stored;
    longint hits_dropped;
    longint hits_masked;
    longint roads_accepted;

    int lane_count;

    // registers and tables
    bit enable;
    bit [15:0] lane_mask;
    bit [9:0] z [8];
    bit [7:0] offset [8];
    bit [9:0] speed;
    bit [9:0] max_drift;
    bit [9:0] window;
    bit [8:0] bonus;
    bit [31:0] table_words [];

    // A write of the layer mask carried out at edge x acts on beats sampled after x, so each
    // change is kept with its edge until every beat sampled before it has been handled.
    bit [7:0] layer_mask;
    bit [7:0] layer_mask_base;
    bit [7:0] layer_mask_change [longint];
    longint last_beat_handled;

    // masked flag, as the edges that set and clear it
    longint flag_set_edges [$];
    longint flag_clear_edges [$];

    // hit store
    bit [7:0] newest;
    bit known;
    bit [1:0] fill [8][128];
    bit [63:0] buffer [8][128];

    // beat being written at the current edge
    bit plan_write [8];
    bit [6:0] plan_word [8];
    bit plan_way [8];
    bit [31:0] plan_data [8];

    bit [127:0] pending_beats [longint];
    hsel_model_road in_flight [$];
    bit [255:0] records [$];

    int last_lane;
    int next_sequence;
    longint last_advance;

    function new(int lanes);
      lane_count = lanes;
      table_words = new[lane_count * 256];
      foreach (buffer[l, w])
        buffer[l][w] = 64'd0;
      core_reset();
    endfunction

    function void core_reset();
      enable = 1'b0;
      lane_mask = 16'((32'd1 << lane_count) - 1);
      for (int l = 0; l < 8; l++) begin
        z[l] = 10'd0;
        offset[l] = 8'd0;
      end
      speed = 10'd0;
      max_drift = 10'd0;
      window = 10'd0;
      bonus = 9'd0;
      layer_mask = 8'hFF;
      layer_mask_base = 8'hFF;
      layer_mask_change.delete();
      flag_set_edges.delete();
      flag_clear_edges.delete();

      newest = 8'd0;
      known = 1'b0;
      foreach (fill[l, w])
        fill[l][w] = 2'b00;

      pending_beats.delete();
      in_flight.delete();
      records.delete();

      last_lane = -1;
      next_sequence = 0;
      last_advance = -1;
      last_beat_handled = -1;
      hits_stored = 0;
      hits_dropped = 0;
      hits_masked = 0;
      roads_accepted = 0;
    endfunction

    // register side

    // the answer of the register map, before the guard that ENABLE and busy add
    function bit [1:0] write_response(bit [15:0] addr, bit [3:0] strobe = 4'hF);
      int word_address;
      word_address = int'(addr) & 'hFFFC;

      if (strobe != 4'hF)
        return 2'b10;
      if (word_address == 'h0004 || word_address == 'h0008 || word_address == 'h0030)
        return 2'b00;
      if (word_address >= 'h0020 && word_address <= 'h002C)
        return 2'b00;
      if (word_address >= 'h0040 && word_address < 'h0080)
        return 2'b00;
      if (word_address >= 'h1000 && word_address < 'h4000 && (word_address - 'h1000) / 'h400 < lane_count)
        return 2'b00;
      if (word_address >= 'h4000 && word_address < 'h4400)
        return 2'b00;
      return 2'b10;
    endfunction

    // the new mask governs the beats sampled after the edge at which the write is carried out
    function void layer_mask_write(longint edge_number, bit [31:0] data);
      if (edge_number < last_beat_handled)
        $error("hsel_model: layer mask written at edge %0d after the beat of edge %0d was handled",
               edge_number, last_beat_handled);
      layer_mask_change[edge_number] = data[7:0];
      layer_mask = data[7:0];
      flag_clear_edges.push_back(edge_number);
    endfunction

    // the flag after an edge, where a clear wins over a set at the same edge
    function bit masked_flag_at(longint edge_number);
      longint cleared;
      cleared = -1;
      foreach (flag_clear_edges[i])
        if (flag_clear_edges[i] <= edge_number && flag_clear_edges[i] > cleared)
          cleared = flag_clear_edges[i];
      foreach (flag_set_edges[i])
        if (flag_set_edges[i] > cleared && flag_set_edges[i] <= edge_number)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit [7:0] layer_mask_for(longint sample_edge);
      longint change_edge;
      bit [7:0] mask;
      mask = layer_mask_base;
      if (layer_mask_change.first(change_edge))
        do
          if (change_edge < sample_edge)
            mask = layer_mask_change[change_edge];
        while (layer_mask_change.next(change_edge));
      return mask;
    endfunction

    // without an edge, a write acts on the beats that the model has not been given yet
    function void reg_write(bit [15:0] addr, bit [31:0] data);
      int word_address;
      word_address = int'(addr) & 'hFFFC;

      if (write_response(addr) != 2'b00)
        return;
      if (word_address == 'h0030)
        layer_mask_write(last_advance, data);
      else if (word_address == 'h0004)
        enable = data[0];
      else if (word_address == 'h0008)
        lane_mask = data[15:0] & 16'((32'd1 << lane_count) - 1);
      else if (word_address == 'h0020)
        max_drift = data[9:0];
      else if (word_address == 'h0024)
        window = data[9:0];
      else if (word_address == 'h0028)
        bonus = data[8:0];
      else if (word_address == 'h002C)
        speed = data[9:0];
      else if (word_address >= 'h0040 && word_address < 'h0060)
        z[(word_address - 'h0040) / 4] = data[9:0];
      else if (word_address >= 'h0060 && word_address < 'h0080)
        offset[(word_address - 'h0060) / 4] = data[7:0];
      else if (word_address >= 'h1000 && word_address < 'h4000) begin
        int lane;
        lane = (word_address - 'h1000) / 'h400;
        if (lane < lane_count)
          table_words[lane * 256 + (word_address % 'h400) / 4] = data;
      end
      else if (word_address >= 'h4000 && word_address < 'h4400) begin
        for (int lane = 0; lane < lane_count; lane++)
          table_words[lane * 256 + (word_address - 'h4000) / 4] = data;
      end
    endfunction

    // busy, the outstanding count and lists sent depend on the fitter, which the model never
    // sees, so they read 0
    function bit [31:0] reg_read(bit [15:0] addr);
      int word_address;
      word_address = int'(addr) & 'hFFFC;

      if (word_address == 'h0000)
        return 32'(lane_count);
      if (word_address == 'h0004)
        return {31'd0, enable};
      if (word_address == 'h0008)
        return {16'd0, lane_mask};
      if (word_address == 'h000C)
        return {30'd0, masked_flag_at(last_advance), 1'b0};
      if (word_address == 'h0010)
        return roads_accepted[31:0];
      if (word_address == 'h0018)
        return hits_stored[31:0];
      if (word_address == 'h001C)
        return hits_dropped[31:0];
      if (word_address == 'h0020)
        return {22'd0, max_drift};
      if (word_address == 'h0024)
        return {22'd0, window};
      if (word_address == 'h0028)
        return {23'd0, bonus};
      if (word_address == 'h002C)
        return {22'd0, speed};
      if (word_address == 'h0030)
        return {24'd0, layer_mask};
      if (word_address == 'h0034)
        return hits_masked[31:0];
      if (word_address >= 'h0040 && word_address < 'h0060)
        return {22'd0, z[(word_address - 'h0040) / 4]};
      if (word_address >= 'h0060 && word_address < 'h0080)
        return {24'd0, offset[(word_address - 'h0060) / 4]};
      if (word_address >= 'h1000 && word_address < 'h4000) begin
        int lane;
        lane = (word_address - 'h1000) / 'h400;
        if (lane < lane_count)
          return table_words[lane * 256 + (word_address % 'h400) / 4];
      end
      return 32'd0;
    endfunction

    // event side

    function void hit_beat(longint edge_number, bit [127:0] beat);
      if (edge_number <= last_advance)
        $error("hsel_model: beat for edge %0d given after advance(%0d)", edge_number, last_advance);
      if (pending_beats.exists(edge_number))
        $error("hsel_model: two beats for edge %0d", edge_number);
      pending_beats[edge_number] = beat;
    endfunction

    function void road_accept(longint edge_number, bit [63:0] road);
      hsel_model_road entry;
      int lane;

      if (edge_number <= last_advance)
        $error("hsel_model: road for edge %0d given after advance(%0d)", edge_number, last_advance);

      // round robin over the lane mask
      lane = 0;
      for (int step = 1; step <= lane_count; step++) begin
        int index;
        index = (last_lane + step) % lane_count;
        if (lane_mask[index]) begin
          lane = index;
          break;
        end
      end
      if (lane_mask == 16'd0)
        $error("hsel_model: road accepted at edge %0d with lane mask 0", edge_number);
      last_lane = lane;

      // parameters and table as of acceptance
      entry = new();
      entry.accept_edge = edge_number;
      entry.road = road;
      entry.lane = lane;
      entry.sequence_number = next_sequence;
      entry.words_read = 0;
      entry.counted = 1'b0;
      entry.z = z;
      entry.offset = offset;
      entry.speed = speed;
      entry.max_drift = max_drift;
      entry.window = window;
      entry.bonus = bonus;
      for (int word = 0; word < 256; word++)
        entry.table_words[word] = table_words[lane * 256 + word];
      in_flight.push_back(entry);
      next_sequence++;
    endfunction

    function void advance(longint edge_number);
      forever begin
        longint next_edge;
        longint sample_edge;
        bit found;

        found = 1'b0;
        next_edge = 0;
        if (pending_beats.first(sample_edge) != 0) begin
          next_edge = sample_edge + 2;
          found = 1'b1;
        end
        foreach (in_flight[i]) begin
          longint read_edge;
          read_edge = in_flight[i].accept_edge + 1 + in_flight[i].words_read;
          if (!found || read_edge < next_edge) begin
            next_edge = read_edge;
            found = 1'b1;
          end
        end
        if (!found || next_edge > edge_number)
          break;
        process_edge(next_edge);
      end

      foreach (in_flight[i])
        if (!in_flight[i].counted && in_flight[i].accept_edge <= edge_number) begin
          in_flight[i].counted = 1'b1;
          roads_accepted++;
        end

      if (edge_number > last_advance)
        last_advance = edge_number;
    endfunction

    // roads in flight change as the model runs, so each is copied too
    function hsel_model copy();
      hsel_model twin;
      twin = new this;
      foreach (in_flight[i])
        twin.in_flight[i] = new in_flight[i];
      return twin;
    endfunction

    function int records_ready();
      return records.size();
    endfunction

    function bit [255:0] pop_record();
      if (records.size() == 0) begin
        $error("hsel_model: pop_record with no record ready");
        return 256'd0;
      end
      return records.pop_front();
    endfunction

    // fetches at an edge see the state before it, and the beat due at that edge lands after them

    function void process_edge(longint edge_number);
      bit [127:0] beat;
      bit have_beat;
      bit [7:0] newest_after;
      bit known_after;
      bit clear_slot [16];
      longint stored;
      longint dropped;
      longint masked;
      longint change_edge;
      int index;

      for (int l = 0; l < 8; l++)
        plan_write[l] = 1'b0;
      for (int slot = 0; slot < 16; slot++)
        clear_slot[slot] = 1'b0;
      newest_after = newest;
      known_after = known;
      stored = 0;
      dropped = 0;
      masked = 0;

      have_beat = pending_beats.exists(edge_number - 2);
      if (have_beat) begin
        beat = pending_beats[edge_number - 2];
        plan_beat(beat, layer_mask_for(edge_number - 2), newest_after, known_after, clear_slot, stored,
                  dropped, masked);
      end

      foreach (in_flight[i])
        if (in_flight[i].accept_edge + 1 + in_flight[i].words_read == edge_number)
          read_word(in_flight[i]);

      if (have_beat) begin
        newest = newest_after;
        known = known_after;
        for (int slot = 0; slot < 16; slot++)
          if (clear_slot[slot])
            for (int l = 0; l < 8; l++)
              for (int bucket = 0; bucket < 8; bucket++)
                fill[l][slot * 8 + bucket] = 2'b00;
        for (int l = 0; l < 8; l++)
          if (plan_write[l]) begin
            buffer[l][plan_word[l]][32 * plan_way[l] +: 32] = plan_data[l];
            fill[l][plan_word[l]][plan_way[l]] = 1'b1;
          end
        hits_stored += stored;
        hits_dropped += dropped;
        hits_masked += masked;
        pending_beats.delete(edge_number - 2);

        // HITS_MASKED shows a beat's count an edge after its effect, and the flag rises with it
        if (masked > 0)
          flag_set_edges.push_back(edge_number + 1);

        // changes before this beat now hold for every later one
        last_beat_handled = edge_number - 2;
        while (layer_mask_change.first(change_edge) && change_edge < last_beat_handled) begin
          layer_mask_base = layer_mask_change[change_edge];
          layer_mask_change.delete(change_edge);
        end
      end

      // finished roads leave in acceptance order
      index = 0;
      while (index < in_flight.size()) begin
        if (in_flight[index].words_read == 2) begin
          records.push_back(score_road(in_flight[index]));
          in_flight.delete(index);
        end
        else
          index++;
      end
    endfunction

    function void plan_beat(bit [127:0] beat, bit [7:0] mask, ref bit [7:0] newest_after, ref bit known_after,
                            ref bit clear_slot [16], ref longint stored, ref longint dropped,
                            ref longint masked);
      bit [31:0] hit [4];
      bit kept [4];
      bit layer_taken [8];
      bit [7:0] newest_before;
      int best_ahead;
      int advance_count;

      for (int l = 0; l < 8; l++)
        layer_taken[l] = 1'b0;

      // masked layers first, then one hit per layer, lowest position wins
      for (int i = 0; i < 4; i++) begin
        hit[i] = beat[32 * i +: 32];
        kept[i] = 1'b0;
        if (hit[i][31] && !mask[hit[i][30:28]])
          masked++;
        else if (hit[i][31]) begin
          if (layer_taken[hit[i][30:28]])
            dropped++;
          else begin
            layer_taken[hit[i][30:28]] = 1'b1;
            kept[i] = 1'b1;
          end
        end
      end

      // first hit after reset defines the newest tag
      newest_before = newest;
      known_after = known;
      for (int i = 0; i < 4; i++)
        if (kept[i] && !known_after) begin
          newest_before = hit[i][9:2];
          known_after = 1'b1;
        end

      // advance and slot clears
      newest_after = newest_before;
      best_ahead = 0;
      for (int i = 0; i < 4; i++)
        if (kept[i]) begin
          int ahead;
          ahead = int'(8'(hit[i][9:2] - newest_before));
          if (ahead >= 1 && ahead <= 127 && ahead > best_ahead) begin
            best_ahead = ahead;
            newest_after = hit[i][9:2];
          end
        end
      advance_count = int'(8'(newest_after - newest_before));
      if (advance_count >= 16) begin
        for (int slot = 0; slot < 16; slot++)
          clear_slot[slot] = 1'b1;
      end
      else begin
        for (int step = 1; step <= advance_count; step++)
          clear_slot[int'(4'(newest_before + 8'(step)))] = 1'b1;
      end

      // stale, word full, or stored in the first free way
      for (int i = 0; i < 4; i++)
        if (kept[i]) begin
          int layer;
          bit [6:0] word;
          bit [1:0] ways;
          layer = int'(hit[i][30:28]);
          word = {hit[i][5:2], hit[i][23:21]};
          ways = clear_slot[hit[i][5:2]] ? 2'b00 : fill[layer][word];
          if (int'(8'(newest_after - hit[i][9:2])) > 15)
            dropped++;
          else if (ways == 2'b11)
            dropped++;
          else begin
            plan_write[layer] = 1'b1;
            plan_word[layer] = word;
            plan_way[layer] = ways[0];
            plan_data[layer] = {hit[i][31:2], 2'b00};
            stored++;
          end
        end
    endfunction

    function void read_word(hsel_model_road road);
      bit [7:0] tag;
      bit in_window;
      int half;

      tag = road.road[63:56];
      in_window = known && int'(8'(newest - tag)) <= 15;
      half = int'(road.words_read);

      for (int l = 0; l < 8; l++) begin
        bit [2:0] bucket;
        bit [6:0] word;
        bucket = 3'(road.road[4 + 3 * l +: 3] + 3'(half));
        word = {tag[3:0], bucket};
        for (int way = 0; way < 2; way++) begin
          int slot;
          bit written;
          slot = 4 * l + 2 * half + way;
          written = plan_write[l] && plan_word[l] == word && int'(plan_way[l]) == way;
          road.candidate[slot] = buffer[l][word][32 * way +: 32];
          road.candidate_valid[slot] = in_window && fill[l][word][way] && !written;
        end
      end

      road.words_read++;
    endfunction

    // scoring and top-8 insertion

    // distance from the road to the hit's tube centre, in sixteenths of a tube, without a limit
    function longint distance_to_road(hsel_model_road road, int slot);
      longint intercept;
      longint slope;
      longint product;
      longint extrapolated;
      longint centre;
      longint distance;
      longint offset_value;
      int layer;

      layer = slot / 4;

      // extrapolate, flooring toward minus infinity
      intercept = longint'(road.road[55:40]);
      slope = longint'(road.road[39:28]);
      if (road.road[39])
        slope = slope - 4096;
      product = slope * longint'(road.z[layer]);
      if (product >= 0)
        extrapolated = intercept + product / 1024;
      else
        extrapolated = intercept - (1023 - product) / 1024;

      // tube centre
      offset_value = longint'(road.offset[layer]);
      if (road.offset[layer][7])
        offset_value = offset_value - 256;
      centre = 16 * longint'(road.candidate[slot][27:20]) + 8 + offset_value;
      distance = extrapolated - centre;
      if (distance < 0)
        distance = -distance;
      return distance;
    endfunction

    // hits 16 tubes apart share a bucket, so a hit eight tubes or more from the road is no candidate
    function bit candidate_near(hsel_model_road road, int slot);
      return road.candidate_valid[slot] && distance_to_road(road, slot) < 128;
    endfunction

    function int score_hit(hsel_model_road road, int slot);
      longint distance;
      longint expected;
      longint residual;
      longint drift;
      longint tube;
      int layer;
      int bin;
      int likelihood;
      int score;
      bit bonus_applies;

      layer = slot / 4;
      tube = longint'(road.candidate[slot][27:20]);
      drift = longint'(road.candidate[slot][19:10]);
      distance = distance_to_road(road, slot);

      // expected drift and residual
      expected = distance * longint'(road.speed) / 4;
      if (expected > 2047)
        expected = 2047;
      residual = drift - expected;
      if (residual > 127)
        residual = 127;
      if (residual < -128)
        residual = -128;
      bin = int'(residual + 128) / 2;

      likelihood = int'(road.table_words[layer * 32 + bin / 4][8 * (bin % 4) +: 8]);

      // partner layer bonus, from partners within seven tubes whatever their own distance
      bonus_applies = 1'b0;
      for (int partner = 0; partner < 4; partner++) begin
        int partner_slot;
        longint partner_tube;
        longint sum;
        partner_slot = 4 * (layer ^ 1) + partner;
        partner_tube = longint'(road.candidate[partner_slot][27:20]);
        if (road.candidate_valid[partner_slot] && partner_tube - tube <= 7 && tube - partner_tube <= 7) begin
          sum = drift + longint'(road.candidate[partner_slot][19:10]) - longint'(road.max_drift);
          if (sum < 0)
            sum = -sum;
          if (sum <= longint'(road.window))
            bonus_applies = 1'b1;
        end
      end

      score = likelihood;
      if (bonus_applies)
        score = score + int'(road.bonus);
      if (score > 511)
        score = 511;
      return score;
    endfunction

    function bit [255:0] score_road(hsel_model_road road);
      bit [29:0] entry [8];
      bit entry_valid [8];
      int entry_score [8];
      bit [255:0] record;
      int count;

      for (int k = 0; k < 8; k++) begin
        entry[k] = 30'd0;
        entry_valid[k] = 1'b0;
        entry_score[k] = 0;
      end

      for (int slot = 0; slot < 32; slot++) begin
        int score;
        int layer;
        int match;
        int rank;
        int last;
        bit [7:0] tube;

        if (!candidate_near(road, slot))
          continue;
        layer = slot / 4;
        tube = road.candidate[slot][27:20];
        score = score_hit(road, slot);

        // same tube already listed
        match = -1;
        for (int k = 0; k < 8; k++)
          if (entry_valid[k] && int'(entry[k][20:18]) == layer && entry[k][17:10] == tube)
            match = k;
        if (match >= 0 && entry_score[match] >= score)
          continue;

        // ties stay with the earlier slot
        rank = 0;
        for (int k = 0; k < 8; k++)
          if (entry_valid[k] && entry_score[k] >= score)
            rank++;
        if (rank >= 8)
          continue;

        last = (match >= 0) ? match : 7;
        for (int k = last; k > rank; k--) begin
          entry[k] = entry[k - 1];
          entry_valid[k] = entry_valid[k - 1];
          entry_score[k] = entry_score[k - 1];
        end
        entry[rank] = {9'(score), 3'(layer), tube, road.candidate[slot][19:10]};
        entry_valid[rank] = 1'b1;
        entry_score[rank] = score;
      end

      // header and entries
      count = 0;
      record = 256'd0;
      for (int k = 0; k < 8; k++)
        if (entry_valid[k]) begin
          record[239 - 30 * k -: 30] = entry[k];
          count++;
        end
      record[255:248] = road.road[63:56];
      record[247:244] = 4'(count);
      record[243:240] = 4'(road.sequence_number);
      return record;
    endfunction

  endclass

endpackage
