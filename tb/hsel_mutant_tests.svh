    // lane arithmetic and hit store limits, seen in every lane or at every place in a beat

    // Layer offsets put the hits of one road at distances whose products with a speed of 31 set
    // every bit of the low partial product. Each drift time equals its expected time, so every
    // hit scores the centre bin, and an error in any product bit moves a score. One road goes to
    // each lane.
    task automatic drift_products(input int tag);
      int z [8];
      int offset [8];
      int windows [8];
      bit [31:0] list [$];
      bit [29:0] entries [$];
      int first;

      z = '{0, 0, 0, 0, 0, 0, 0, 0};
      offset = '{127, -110, 85, -66, 40, -33, 17, -5};
      windows = '{3, 3, 3, 3, 3, 3, 3, 3};
      scoring_parameters(z, offset, 31, 600, 0, 0);
      for (int l = 0; l < 8; l++) begin
        int drift;
        drift = expected_drift(16 * 6 + 8, 6, l);
        list.push_back(make_hit(l, 6, drift, tag));
        entries.push_back({9'd129, 3'(l), 8'd6, 10'(drift)});
      end
      send_hits(list);

      first = road_index_next;
      for (int lane = 0; lane < lanes; lane++)
        road_queue.push_back(make_road(tag, 16 * 6 + 8, 0, windows));
      wait_records();
      for (int i = first; i < road_index_next; i++)
        expect_list($sformatf("drift products, road %0d", i), record_of[i], tag, entries);
    endtask

    // Layer 1 fills words A and B of a slot, then the crossing 16 later clears the slot and
    // writes one layer-0 hit. The old layer-1 hits stay in the buffer with their fill bits
    // clear, so none of the four partner slots gives the layer-0 hit its bonus, though each
    // would pair with it. One road goes to each lane.
    task automatic cleared_partners(input int tag);
      int z [8];
      int offset [8];
      int windows [8];
      int first;

      z = '{0, 0, 0, 0, 0, 0, 0, 0};
      offset = '{0, 0, 0, 0, 0, 0, 0, 0};
      windows = '{3, 3, 3, 3, 3, 3, 3, 3};
      scoring_parameters(z, offset, 0, 600, 10, 100);
      for (int tube = 6; tube < 10; tube++)
        send_hits('{make_hit(1, tube, 300, tag)});
      send_hits('{make_hit(0, 6, 300, tag + 16)});

      first = road_index_next;
      for (int lane = 0; lane < lanes; lane++)
        road_queue.push_back(make_road(tag + 16, 16 * 6 + 8, 0, windows));
      wait_records();
      for (int i = first; i < road_index_next; i++)
        expect_list($sformatf("partners in a cleared slot, road %0d", i), record_of[i], tag + 16,
                    '{{9'd255, 3'd0, 8'd6, 10'd300}});
    endtask

    // For every pair of places in a beat, the newest hit of the beat at one and a hit 15
    // crossings behind it at the other, which is stored, then the same 16 behind, which is
    // dropped. The newest tags of the first set have their low four bits clear and those of the
    // second their low five bits set, so a wrong bit of the newest tag in the compare moves the
    // older hit across the limit. Each beat is ahead of the last by 16 or more and clears every
    // slot, the first one too.
    task automatic stale_boundaries();
      longint earlier [3];
      longint later [3];
      int peak;
      int pairs;

      for (int behind = 15; behind <= 16; behind++) begin
        read_hit_counts(earlier);
        if (behind == 15)
          peak = (int'(model.newest) + 31) & 'hF0;
        else
          peak = ((int'(model.newest) + 63) & 'hE0) | 'h1F;
        pairs = 0;
        for (int m = 0; m < 4; m++)
          for (int j = 0; j < 4; j++) begin
            bit [31:0] hits [4];
            if (j == m)
              continue;
            hits = '{32'd0, 32'd0, 32'd0, 32'd0};
            hits[m] = make_hit(2, 20 + m, 400 + 4 * m + j, peak);
            hits[j] = make_hit(5, 20 + j, 500 + 4 * m + j, peak - behind);
            beat_now(hits[0], hits[1], hits[2], hits[3]);
            next_cycle();
            peak = (peak + ((behind == 15) ? 16 : 32)) & 255;
            pairs++;
          end
        read_hit_counts(later);
        compare_hit_counts($sformatf("hits %0d behind the newest of their beat", behind), later,
                           earlier[0] + ((behind == 15) ? 2 * pairs : pairs), earlier[1] + ((behind == 15) ? 0 : pairs),
                           earlier[2]);
      end
      check_counters();
    endtask
