module model_check_tb;
  import hsel_model_pkg::*;

  localparam bit [15:0] ENABLE = 16'h0004;
  localparam bit [15:0] LANE_MASK = 16'h0008;
  localparam bit [15:0] STATUS = 16'h000C;
  localparam bit [15:0] ROADS_ACCEPTED = 16'h0010;
  localparam bit [15:0] HITS_STORED = 16'h0018;
  localparam bit [15:0] HITS_DROPPED = 16'h001C;
  localparam bit [15:0] MAX_DRIFT = 16'h0020;
  localparam bit [15:0] WINDOW = 16'h0024;
  localparam bit [15:0] BONUS = 16'h0028;
  localparam bit [15:0] SPEED = 16'h002C;
  localparam bit [15:0] LAYER_MASK = 16'h0030;
  localparam bit [15:0] HITS_MASKED = 16'h0034;
  localparam bit [15:0] Z = 16'h0040;
  localparam bit [15:0] OFFSET = 16'h0060;
  localparam bit [15:0] TABLE = 16'h1000;
  localparam bit [15:0] ALL_TABLES = 16'h4000;

  hsel_model model;
  longint now;
  int passed;
  int failed;

  // field packing

  function automatic bit [31:0] hit(int layer, int tube, int drift, int tag);
    return {1'b1, 3'(layer), 8'(tube), 10'(drift), 8'(tag), 2'b00};
  endfunction

  function automatic bit [23:0] windows(int s0 = 0, int s1 = 0, int s2 = 0, int s3 = 0,
                                        int s4 = 0, int s5 = 0, int s6 = 0, int s7 = 0);
    return {3'(s7), 3'(s6), 3'(s5), 3'(s4), 3'(s3), 3'(s2), 3'(s1), 3'(s0)};
  endfunction

  function automatic bit [63:0] road(int tag, int intercept, int slope, bit [23:0] starts);
    return {8'(tag), 16'(intercept), 12'(slope), starts, 4'b0000};
  endfunction

  function automatic bit [29:0] entry(int score, int layer, int tube, int drift);
    return {9'(score), 3'(layer), 8'(tube), 10'(drift)};
  endfunction

  function automatic bit [255:0] record(int tag, int sequence_number, int count,
                                        bit [29:0] e0 = 30'd0, bit [29:0] e1 = 30'd0,
                                        bit [29:0] e2 = 30'd0, bit [29:0] e3 = 30'd0,
                                        bit [29:0] e4 = 30'd0, bit [29:0] e5 = 30'd0,
                                        bit [29:0] e6 = 30'd0, bit [29:0] e7 = 30'd0);
    return {8'(tag), 4'(count), 4'(sequence_number), e0, e1, e2, e3, e4, e5, e6, e7};
  endfunction

  // checks

  function automatic void check_record(string name, bit [255:0] expected);
    bit [255:0] actual;
    if (model.records_ready() < 1) begin
      failed++;
      $display("FAIL %s: no record ready", name);
      return;
    end
    actual = model.pop_record();
    if (actual == expected)
      passed++;
    else begin
      failed++;
      $display("FAIL %s\n  got      %h\n  expected %h", name, actual, expected);
    end
  endfunction

  function automatic void check_value(string name, longint actual, longint expected);
    if (actual == expected)
      passed++;
    else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
    end
  endfunction

  // edge stepping

  function automatic void step();
    model.advance(now);
    now++;
  endfunction

  function automatic void idle(int edges);
    repeat (edges)
      step();
  endfunction

  function automatic void send_hits(bit [31:0] h0, bit [31:0] h1 = 32'd0,
                                    bit [31:0] h2 = 32'd0, bit [31:0] h3 = 32'd0);
    model.hit_beat(now, {h3, h2, h1, h0});
    step();
  endfunction

  function automatic void send_road(bit [63:0] data);
    model.road_accept(now, data);
    step();
  endfunction

  function automatic void run_road(bit [63:0] data);
    send_road(data);
    idle(2);
  endfunction

  // byte k of word j holds 4j + k, so an even layer scores its own bin and an odd layer bin + 128
  function automatic void load_counting_table();
    for (int word = 0; word < 256; word++)
      model.reg_write(ALL_TABLES + 16'(4 * word),
                      {8'(4 * word + 3), 8'(4 * word + 2), 8'(4 * word + 1), 8'(4 * word)});
  endfunction

  function automatic void fresh_start();
    model.core_reset();
    load_counting_table();
  endfunction

  // cases

  function automatic void case_expected_drift_saturation();
    fresh_start();
    model.reg_write(MAX_DRIFT, 1000);
    model.reg_write(SPEED, 500);
    send_hits(hit(3, 7, 1000, 'h30));
    idle(2);
    run_road(road('h30, 88, 0, windows(0, 0, 0, 3)));
    check_record("expected drift saturates at 2047", record('h30, 0, 1, entry(128, 3, 7, 1000)));
  endfunction

  function automatic void case_negative_slope();
    fresh_start();
    model.reg_write(SPEED, 40);
    model.reg_write(Z + 0, 1);
    model.reg_write(Z + 4, 300);
    send_hits(hit(0, 7, 10, 'h40), hit(1, 7, 20, 'h40));
    idle(2);
    run_road(road('h40, 120, -1, windows(3, 3)));
    check_record("slope -1 floors to -1",
                 record('h40, 0, 2, entry(197, 1, 7, 20), entry(64, 0, 7, 10)));
    run_road(road('h40, 120, -5, windows(3, 3)));
    check_record("slope -5 with z 300 floors to -2",
                 record('h40, 1, 2, entry(192, 1, 7, 20), entry(64, 0, 7, 10)));
    run_road(road('h40, 120, 5, windows(3, 3)));
    check_record("slope 5 with z 300 truncates to 1",
                 record('h40, 2, 2, entry(197, 1, 7, 20), entry(69, 0, 7, 10)));
  endfunction

  // offsets put layers 2 and 6 at 127 sixteenths from the road, above and below it, and
  // layers 4 and 7 at 128, which leave no entry although drift time 0 would score
  function automatic void case_offset_and_reach();
    fresh_start();
    model.reg_write(SPEED, 4);
    model.reg_write(OFFSET + 0, 32'hFFFF_FFF8);
    model.reg_write(OFFSET + 8, 7);
    model.reg_write(OFFSET + 16, 8);
    model.reg_write(OFFSET + 24, 32'hFFFF_FFE9);
    model.reg_write(OFFSET + 28, 32'hFFFF_FFE8);
    send_hits(hit(0, 7, 0, 'h44), hit(2, 14, 127, 'h44), hit(4, 14, 0, 'h44), hit(6, 0, 127, 'h44));
    send_hits(hit(7, 0, 0, 'h44));
    idle(2);
    run_road(road('h44, 112, 0, windows(3, 0, 7, 0, 7, 0, 0, 0)));
    check_record("negative offset, and a distance of 127 kept and 128 out of reach",
                 record('h44, 0, 3, entry(64, 0, 7, 0), entry(64, 2, 14, 127), entry(64, 6, 0, 127)));
  endfunction

  function automatic void case_ties();
    fresh_start();
    for (int word = 0; word < 256; word++)
      model.reg_write(ALL_TABLES + 16'(4 * word), 32'h5050_5050);
    send_hits(hit(3, 2, 100, 'h50));
    send_hits(hit(1, 4, 200, 'h50), hit(5, 0, 300, 'h50));
    send_hits(hit(1, 5, 50, 'h50));
    idle(2);
    run_road(road('h50, 0, 0, windows(0, 2, 0, 1, 0, 7)));
    check_record("equal scores stay in slot order",
                 record('h50, 0, 4, entry(80, 1, 4, 200), entry(80, 1, 5, 50),
                        entry(80, 3, 2, 100), entry(80, 5, 0, 300)));

    model.core_reset();
    for (int way = 0; way < 2; way++)
      send_hits(hit(0, way, 10 + way, 'h51), hit(1, way, 20 + way, 'h51),
                hit(2, way, 30 + way, 'h51), hit(3, way, 40 + way, 'h51));
    for (int way = 0; way < 2; way++)
      send_hits(hit(4, way, 50 + way, 'h51));
    idle(2);
    run_road(road('h51, 0, 0, windows()));
    check_record("a full list keeps the first eight equal scores",
                 record('h51, 0, 8, entry(80, 0, 0, 10), entry(80, 0, 1, 11),
                        entry(80, 1, 0, 20), entry(80, 1, 1, 21), entry(80, 2, 0, 30),
                        entry(80, 2, 1, 31), entry(80, 3, 0, 40), entry(80, 3, 1, 41)));
    load_counting_table();
  endfunction

  function automatic void case_same_tube();
    fresh_start();
    send_hits(hit(0, 2, 10, 'h60), hit(2, 4, 20, 'h60), hit(4, 6, 20, 'h60));
    send_hits(hit(0, 4, 0, 'h60), hit(2, 4, 21, 'h60), hit(4, 6, 0, 'h60));
    send_hits(hit(0, 4, 20, 'h60));
    idle(2);
    run_road(road('h60, 0, 0, windows(1, 0, 2, 0, 3)));
    check_record("same tube: better replaces, equal or worse is dropped",
                 record('h60, 0, 4, entry(74, 0, 4, 20), entry(74, 2, 4, 20),
                        entry(74, 4, 6, 20), entry(69, 0, 2, 10)));
  endfunction

  function automatic void case_slot_clear();
    fresh_start();
    send_hits(hit(0, 4, 0, 10));
    for (int tag = 11; tag <= 25; tag++)
      send_hits(hit(1, 0, 0, tag));
    idle(2);
    run_road(road(10, 0, 0, windows(2)));
    check_record("hit still held at 15 crossings", record(10, 0, 1, entry(64, 0, 4, 0)));

    send_hits(hit(1, 0, 0, 26));
    idle(2);
    run_road(road(26, 0, 0, windows(2)));
    check_record("entered slot cleared in every layer", record(26, 1, 1, entry(192, 1, 0, 0)));
  endfunction

  function automatic void case_stale();
    fresh_start();
    send_hits(hit(0, 0, 0, 40));
    send_hits(hit(1, 0, 0, 24));
    send_hits(hit(2, 0, 0, 25));
    send_hits(hit(3, 0, 0, 30), hit(4, 0, 0, 50));
    idle(2);
    check_value("stale: hits stored", model.hits_stored, 3);
    check_value("stale: HITS_STORED", longint'(model.reg_read(HITS_STORED)), 3);
    check_value("stale: hits dropped", model.hits_dropped, 2);
    check_value("stale: HITS_DROPPED", longint'(model.reg_read(HITS_DROPPED)), 2);
    run_road(road(24, 0, 0, windows()));
    check_record("road 16 behind the newest sees nothing", record(24, 0, 0));
    run_road(road(40, 0, 0, windows()));
    check_record("road 10 behind the newest", record(40, 1, 1, entry(64, 0, 0, 0)));

    send_hits(hit(5, 0, 0, 178));
    idle(2);
    check_value("128 ahead is stale", model.hits_dropped, 3);
    send_hits(hit(6, 0, 0, 53), hit(7, 0, 0, 60));
    idle(2);
    check_value("largest ahead wins: hits stored", model.hits_stored, 5);
    run_road(road(53, 0, 0, windows()));
    check_record("hit behind the new newest kept", record(53, 2, 1, entry(64, 6, 0, 0)));
  endfunction

  function automatic void case_full_advance();
    fresh_start();
    model.reg_write(MAX_DRIFT, 400);
    model.reg_write(WINDOW, 5);
    model.reg_write(BONUS, 300);
    send_hits(hit(5, 0, 300, 'h13));
    send_hits(hit(4, 0, 100, 'h23));
    idle(2);
    run_road(road('h23, 0, 0, windows()));
    check_record("advance of 16 clears the old partner", record('h23, 0, 1, entry(114, 4, 0, 100)));
    run_road(road('h13, 0, 0, windows()));
    check_record("road 16 behind the newest sees nothing", record('h13, 1, 0));

    send_hits(hit(2, 0, 0, 'h27));
    send_hits(hit(7, 0, 0, 'h8B));
    idle(2);
    run_road(road('h87, 0, 0, windows()));
    check_record("advance of 100 clears every slot", record('h87, 2, 0));
  endfunction

  function automatic void case_word_full();
    fresh_start();
    send_hits(hit(5, 8, 100, 60));
    send_hits(hit(5, 9, 110, 60));
    send_hits(hit(5, 8, 120, 60));
    idle(2);
    check_value("word full: hits stored", model.hits_stored, 2);
    check_value("word full: hits dropped", model.hits_dropped, 1);
    run_road(road(60, 144, 0, windows(0, 0, 0, 0, 0, 4)));
    check_record("third hit of a word dropped",
                 record(60, 0, 2, entry(247, 5, 9, 110), entry(242, 5, 8, 100)));
  endfunction

  function automatic void case_same_layer_in_beat();
    fresh_start();
    send_hits(hit(3, 2, 10, 70), hit(6, 0, 0, 70), hit(3, 4, 20, 70));
    idle(2);
    check_value("same layer: hits stored", model.hits_stored, 2);
    check_value("same layer: hits dropped", model.hits_dropped, 1);
    run_road(road(70, 0, 0, windows(0, 0, 0, 1)));
    check_record("lowest hit of a layer kept",
                 record(70, 0, 2, entry(197, 3, 2, 10), entry(64, 6, 0, 0)));
  endfunction

  function automatic void case_known_flag();
    fresh_start();
    send_hits(hit(0, 0, 0, 100));
    idle(2);
    model.core_reset();
    run_road(road(200, 0, 0, windows()));
    check_record("no hit known after reset", record(200, 0, 0));

    send_hits(hit(0, 0, 0, 200), hit(1, 0, 0, 190));
    send_hits(hit(2, 0, 0, 205));
    idle(2);
    check_value("first tag after reset: hits stored", model.hits_stored, 3);
    check_value("first tag after reset: hits dropped", model.hits_dropped, 0);
    run_road(road(200, 0, 0, windows()));
    check_record("first tag after reset defines the newest", record(200, 1, 1, entry(64, 0, 0, 0)));
    run_road(road(190, 0, 0, windows()));
    check_record("hit behind the first tag kept", record(190, 2, 1, entry(192, 1, 0, 0)));
  endfunction

  // beats sampled one and two edges before a fetch are written at the fetch edge itself
  function automatic void case_write_at_read_edge();
    fresh_start();
    send_hits(hit(0, 4, 0, 80), hit(3, 2, 0, 80));
    send_hits(hit(0, 4, 20, 80), hit(3, 0, 0, 80));
    run_road(road(80, 0, 0, windows(2, 0, 0, 1)));
    check_record("word A: written way rejected, other word kept",
                 record(80, 0, 2, entry(192, 3, 2, 0), entry(64, 0, 4, 0)));
    idle(1);
    run_road(road(80, 0, 0, windows(2, 0, 0, 1)));
    check_record("word A: both ways later",
                 record(80, 1, 2, entry(192, 3, 2, 0), entry(74, 0, 4, 20)));

    fresh_start();
    send_hits(hit(1, 6, 0, 90));
    model.hit_beat(now, {96'd0, hit(1, 7, 10, 90)});
    send_road(road(90, 0, 0, windows(0, 2)));
    idle(2);
    check_record("word B: written way rejected, other way kept",
                 record(90, 0, 1, entry(192, 1, 6, 0)));

    fresh_start();
    send_hits(hit(4, 8, 0, 32));
    send_hits(hit(4, 9, 10, 32));
    send_hits(hit(5, 0, 0, 47));
    idle(1);
    send_hits(hit(4, 8, 30, 48));
    run_road(road(32, 144, 0, windows(0, 0, 0, 0, 4)));
    check_record("takeover by crossing 16 later rejects only the written way",
                 record(32, 0, 1, entry(69, 4, 9, 10)));
  endfunction

  function automatic void case_window_wrap();
    fresh_start();
    send_hits(hit(2, 15, 0, 'h70));
    send_hits(hit(2, 16, 10, 'h70));
    send_hits(hit(2, 1, 20, 'h70));
    send_hits(hit(2, 2, 40, 'h70));
    idle(2);
    run_road(road('h70, 256, 0, windows(0, 0, 7)));
    check_record("window wraps from bucket 7 to 0, where tube 1 is out of reach",
                 record('h70, 0, 2, entry(69, 2, 16, 10), entry(64, 2, 15, 0)));
  endfunction

  function automatic void case_tag_wrap();
    fresh_start();
    send_hits(hit(6, 10, 0, 'h25));
    idle(2);
    run_road(road('h25, 88, 0, windows(0, 0, 0, 0, 0, 0, 5)));
    check_record("silent layer hit before the wrap", record('h25, 0, 1, entry(64, 6, 10, 0)));

    for (int step_count = 1; step_count <= 257; step_count++)
      send_hits(hit(0, 0, 0, 'h25 + step_count));
    idle(2);
    check_value("tag wrap: hits stored", model.hits_stored, 258);
    run_road(road('h25, 88, 0, windows(0, 0, 0, 0, 0, 0, 5)));
    check_record("wrapped tag finds no old hit", record('h25, 1, 1, entry(64, 0, 0, 0)));
  endfunction

  function automatic void case_bonus();
    fresh_start();
    model.reg_write(MAX_DRIFT, 400);
    model.reg_write(WINDOW, 5);
    model.reg_write(BONUS, 300);
    send_hits(hit(0, 0, 203, 'h33), hit(1, 0, 202, 'h33), hit(2, 0, 200, 'h33),
              hit(3, 0, 194, 'h33));
    send_hits(hit(4, 0, 100, 'h33), hit(5, 4, 300, 'h33), hit(6, 0, 200, 'h33),
              hit(7, 0, 195, 'h33));
    idle(2);
    run_road(road('h33, 0, 0, windows()));
    check_record("bonus over valid partners, saturated at 511",
                 record('h33, 0, 7, entry(511, 1, 0, 202), entry(511, 7, 0, 195),
                        entry(427, 0, 0, 203), entry(427, 6, 0, 200), entry(255, 3, 0, 194),
                        entry(127, 2, 0, 200), entry(114, 4, 0, 100)));
  endfunction

  // tubes 23 and 22 share the buckets of tubes 7 and 6, and each would give the other layer's
  // near hit a bonus
  function automatic void case_tubes_sixteen_apart();
    fresh_start();
    model.reg_write(MAX_DRIFT, 400);
    model.reg_write(WINDOW, 5);
    model.reg_write(BONUS, 300);
    send_hits(hit(0, 7, 200, 'h35), hit(1, 6, 190, 'h35));
    send_hits(hit(0, 23, 210, 'h35), hit(1, 22, 200, 'h35));
    idle(2);
    run_road(road('h35, 120, 0, windows(3, 3)));
    check_record("hits 16 tubes away: no entry and no bonus",
                 record('h35, 0, 2, entry(255, 1, 6, 190), entry(127, 0, 7, 200)));
  endfunction

  // partners 7 tubes apart pair and 8 apart do not, in both directions, and the layer-7 hit
  // pairs although it is out of reach of its own layer
  function automatic void case_partner_reach();
    fresh_start();
    model.reg_write(MAX_DRIFT, 400);
    model.reg_write(WINDOW, 5);
    model.reg_write(BONUS, 100);
    model.reg_write(OFFSET + 28, 120);
    send_hits(hit(2, 8, 200, 'h36), hit(3, 15, 200, 'h36), hit(4, 8, 200, 'h36), hit(5, 16, 200, 'h36));
    send_hits(hit(3, 16, 200, 'h36), hit(6, 12, 200, 'h36), hit(7, 12, 200, 'h36));
    idle(2);
    run_road(road('h36, 192, 0, windows(0, 0, 4, 7, 4, 0, 6, 6)));
    check_record("partner within seven tubes",
                 record('h36, 0, 6, entry(355, 3, 15, 200), entry(255, 3, 16, 200),
                        entry(255, 5, 16, 200), entry(227, 2, 8, 200), entry(227, 6, 12, 200),
                        entry(127, 4, 8, 200)));
  endfunction

  function automatic void case_lanes_and_registers();
    fresh_start();
    check_value("LANES", longint'(model.reg_read(16'h0000)), 8);
    check_value("LANE_MASK after reset", longint'(model.reg_read(LANE_MASK)), 'hFF);
    model.reg_write(LANE_MASK, 32'hFFFF_FFFF);
    check_value("LANE_MASK unused bits", longint'(model.reg_read(LANE_MASK)), 'hFF);
    model.reg_write(ENABLE, 3);
    check_value("ENABLE unused bits", longint'(model.reg_read(ENABLE)), 1);
    model.reg_write(BONUS, 32'hFFFF_FFFF);
    check_value("BONUS unused bits", longint'(model.reg_read(BONUS)), 'h1FF);
    model.reg_write(OFFSET + 12, 32'hFFFF_FF80);
    check_value("OFFSET unused bits", longint'(model.reg_read(OFFSET + 12)), 'h80);
    model.reg_write(Z + 28, 32'hFFFF_FFFF);
    check_value("Z unused bits", longint'(model.reg_read(Z + 28)), 'h3FF);
    model.core_reset();
    check_value("BONUS back to default", longint'(model.reg_read(BONUS)), 0);
    check_value("table kept over reset", longint'(model.reg_read(TABLE + 16'h1C00 + 20)),
                'h17161514);
    model.reg_write(ALL_TABLES + 20, 32'hCAFE_0001);
    check_value("broadcast reaches lane 7", longint'(model.reg_read(TABLE + 16'h1C00 + 20)),
                64'hCAFE_0001);
    check_value("broadcast alias reads 0", longint'(model.reg_read(ALL_TABLES + 20)), 0);
    load_counting_table();

    model.reg_write(LANE_MASK, 32'b0010_0101);
    model.reg_write(TABLE + 16'h0000 + 64, 32'h11);
    model.reg_write(TABLE + 16'h0800 + 64, 32'h22);
    model.reg_write(TABLE + 16'h1400 + 64, 32'h55);
    check_value("lane 2 table word", longint'(model.reg_read(TABLE + 16'h0800 + 64)), 'h22);
    send_hits(hit(0, 0, 0, 'h12));
    idle(2);
    run_road(road('h12, 0, 0, windows()));
    check_record("first road to the lowest lane", record('h12, 0, 1, entry('h11, 0, 0, 0)));
    run_road(road('h12, 0, 0, windows()));
    check_record("round robin to lane 2", record('h12, 1, 1, entry('h22, 0, 0, 0)));
    run_road(road('h12, 0, 0, windows()));
    check_record("round robin to lane 5", record('h12, 2, 1, entry('h55, 0, 0, 0)));
    run_road(road('h12, 0, 0, windows()));
    check_record("round robin back to lane 0", record('h12, 3, 1, entry('h11, 0, 0, 0)));

    model.reg_write(LANE_MASK, 32'b0001_0010);
    model.reg_write(TABLE + 16'h0400 + 64, 32'h01);
    model.reg_write(TABLE + 16'h1000 + 64, 32'h44);
    run_road(road('h12, 0, 0, windows()));
    check_record("new mask: lane after the last one", record('h12, 4, 1, entry('h01, 0, 0, 0)));
    run_road(road('h12, 0, 0, windows()));
    check_record("new mask: lane 4", record('h12, 5, 1, entry('h44, 0, 0, 0)));
    check_value("ROADS_ACCEPTED", longint'(model.reg_read(ROADS_ACCEPTED)), 6);

    for (int sequence_number = 6; sequence_number < 17; sequence_number++)
      run_road(road('h12, 0, 0, windows()));
    repeat (10)
      void'(model.pop_record());
    check_record("sequence number wraps at 16", record('h12, 0, 1, entry('h01, 0, 0, 0)));
    load_counting_table();
  endfunction

  function automatic void case_parameters_held();
    fresh_start();
    send_hits(hit(0, 0, 0, 'h21));
    idle(2);
    send_road(road('h21, 0, 0, windows()));
    model.reg_write(ALL_TABLES + 64, 32'hFFFF_FFFF);
    model.reg_write(SPEED, 1023);
    idle(2);
    check_record("road keeps its table and parameters", record('h21, 0, 1, entry(64, 0, 0, 0)));
    model.reg_write(SPEED, 0);
    run_road(road('h21, 0, 0, windows()));
    check_record("next road sees the new table", record('h21, 1, 1, entry(255, 0, 0, 0)));
    check_value("no record left over", longint'(model.records_ready()), 0);
  endfunction

  function automatic void case_layer_mask_register();
    fresh_start();
    check_value("LAYER_MASK after reset", longint'(model.reg_read(LAYER_MASK)), 'hFF);
    check_value("HITS_MASKED after reset", longint'(model.reg_read(HITS_MASKED)), 0);
    check_value("LAYER_MASK write answered OKAY", longint'(model.write_response(LAYER_MASK)), 0);
    check_value("HITS_MASKED write answered SLVERR", longint'(model.write_response(HITS_MASKED)), 2);
    check_value("partial strobe answered SLVERR", longint'(model.write_response(LAYER_MASK, 4'b0111)), 2);
    model.reg_write(LAYER_MASK, 32'hFFFF_FF5A);
    check_value("LAYER_MASK unused bits", longint'(model.reg_read(LAYER_MASK)), 'h5A);
    send_hits(hit(0, 0, 0, 'h10), hit(1, 0, 0, 'h10), hit(2, 0, 0, 'h10));
    idle(2);
    model.reg_write(HITS_MASKED, 32'h0000_1234);
    check_value("refused write leaves HITS_MASKED", longint'(model.reg_read(HITS_MASKED)), 2);
    model.core_reset();
    check_value("LAYER_MASK back to all layers", longint'(model.reg_read(LAYER_MASK)), 'hFF);
    check_value("HITS_MASKED cleared by the core reset", longint'(model.reg_read(HITS_MASKED)), 0);
  endfunction

  // layers 3 and 5 masked, two layer-3 hits in one beat are both masked and neither is dropped
  function automatic void case_masked_layers();
    fresh_start();
    model.reg_write(LAYER_MASK, 8'b1101_0111);
    send_hits(hit(3, 2, 10, 'h20), hit(5, 0, 0, 'h20), hit(1, 0, 0, 'h20), hit(3, 4, 20, 'h20));
    send_hits(hit(6, 0, 0, 'h20), hit(5, 1, 0, 'h20));
    check_value("masked hits wait for the effect edge", model.hits_masked, 0);
    idle(1);
    check_value("masked hits counted with the stored ones", model.hits_masked * 10 + model.hits_stored, 31);
    idle(1);
    check_value("masked: HITS_MASKED", longint'(model.reg_read(HITS_MASKED)), 4);
    check_value("masked: hits stored", model.hits_stored, 2);
    check_value("masked: hits dropped", model.hits_dropped, 0);
    run_road(road('h20, 0, 0, windows(0, 0, 0, 1)));
    check_record("masked layers leave no entry", record('h20, 0, 2, entry(192, 1, 0, 0), entry(64, 6, 0, 0)));

    model.reg_write(LAYER_MASK, 0);
    send_hits(hit(0, 0, 0, 'h21), hit(7, 0, 0, 'h22));
    idle(2);
    check_value("mask 0: HITS_MASKED", model.hits_masked, 6);
    check_value("mask 0: hits stored", model.hits_stored, 2);
    model.reg_write(LAYER_MASK, 'hFF);
    send_hits(hit(3, 6, 0, 'h20), hit(5, 6, 0, 'h20));
    idle(2);
    check_value("mask back to all: hits stored", model.hits_stored, 4);
    check_value("mask back to all: HITS_MASKED", model.hits_masked, 6);
  endfunction

  // A masked hit neither sets the newest tag after a reset nor advances it, so the kept hits of
  // its beat are judged against the tags of kept hits alone.
  function automatic void case_masked_takes_no_part();
    fresh_start();
    model.reg_write(LAYER_MASK, 8'b1110_1111);
    send_hits(hit(4, 0, 0, 'h90), hit(0, 2, 0, 'h50));
    idle(2);
    check_value("no part: hits stored", model.hits_stored, 1);
    check_value("no part: hits dropped", model.hits_dropped, 0);
    run_road(road('h50, 0, 0, windows(1)));
    check_record("masked hit sets no newest tag", record('h50, 0, 1, entry(64, 0, 2, 0)));

    send_hits(hit(4, 0, 0, 'h70), hit(1, 0, 0, 'h41));
    idle(2);
    check_value("no advance: hits stored", model.hits_stored, 2);
    check_value("no advance: HITS_MASKED", model.hits_masked, 2);
    run_road(road('h41, 0, 0, windows()));
    check_record("masked hit ahead advances nothing", record('h41, 1, 1, entry(192, 1, 0, 0)));
    run_road(road('h50, 0, 0, windows(1)));
    check_record("masked hit ahead clears no slot", record('h50, 2, 1, entry(64, 0, 2, 0)));
  endfunction

  // A write carried out at edge x leaves the beats sampled at x and before with the old mask,
  // also when the model learns of it after later beats have been given.
  function automatic void case_mask_write_edge();
    longint write_edge;
    fresh_start();
    send_hits(hit(2, 0, 0, 'h60));
    write_edge = now;
    send_hits(hit(2, 2, 0, 'h60));
    model.layer_mask_write(write_edge, 8'b1111_1011);
    send_hits(hit(2, 4, 0, 'h60));
    send_hits(hit(2, 6, 0, 'h60));
    idle(2);
    check_value("edge: hits stored with the old mask", model.hits_stored, 2);
    check_value("edge: hits masked with the new mask", model.hits_masked, 2);

    write_edge = now;
    send_hits(hit(2, 8, 0, 'h60));
    send_hits(hit(2, 10, 0, 'h60));
    model.layer_mask_write(write_edge, 'hFF);
    idle(2);
    check_value("late news: beat of the write edge masked", model.hits_masked, 3);
    check_value("late news: beat after it stored", model.hits_stored, 3);
    run_road(road('h60, 0, 0, windows(0, 0, 0)));
    check_record("beats up to the write edge keep the old mask",
                 record('h60, 0, 2, entry(64, 2, 0, 0), entry(64, 2, 2, 0)));
  endfunction

  // The flag rises with the count of a masked hit, three edges after its beat is sampled, and
  // stays set. A mask write at x clears it, winning over a count at x, and the beats of x-2 to x
  // set it again with the old mask.
  function automatic void case_masked_flag();
    longint sample_edge;
    longint write_edge;
    longint masked;
    fresh_start();
    model.reg_write(LAYER_MASK, 8'b1111_0111);
    send_hits(hit(0, 0, 0, 'h30), hit(1, 0, 0, 'h30), hit(3, 0, 0, 'h30) & 32'h7FFF_FFFF);
    idle(4);
    check_value("flag after unmasked hits and a clear valid bit", longint'(model.reg_read(STATUS)), 0);
    sample_edge = now;
    send_hits(hit(3, 2, 0, 'h30));
    idle(3);
    check_value("flag at the masked count's edge less one", model.masked_flag_at(sample_edge + 2), 0);
    check_value("flag at the masked count's edge", model.masked_flag_at(sample_edge + 3), 1);
    send_hits(hit(0, 2, 0, 'h30));
    idle(4);
    check_value("flag stays set", longint'(model.reg_read(STATUS)), 2);

    for (int value = 0; value < 2; value++)
      for (int offset = -3; offset <= 1; offset++) begin
        model.layer_mask_write(now, 8'b1111_0111);
        idle(1);
        send_hits(hit(3, 4, 0, 'h30));
        idle(4);
        write_edge = now + 3;
        model.layer_mask_write(write_edge, value == 0 ? 8'b1111_0111 : 8'hFF);
        while (now < write_edge + offset)
          step();
        masked = model.hits_masked;
        send_hits(hit(3, 6, 0, 'h30));
        idle(4);
        check_value($sformatf("write of %s: flag before the write", value == 0 ? "the same mask" : "all layers"),
                    model.masked_flag_at(write_edge - 1), 1);
        check_value($sformatf("write of %s: flag with the beat at x%0d", value == 0 ? "the same mask" : "all layers",
                              offset), model.masked_flag_at(now),
                    offset >= -2 && (value == 0 || offset <= 0));
        check_value($sformatf("write of %s: beat at x%0d masked", value == 0 ? "the same mask" : "all layers", offset),
                    model.hits_masked - masked, value == 0 || offset <= 0);
      end
    check_value("flag just after a write that meets a count", model.masked_flag_at(write_edge), 0);

    model.reg_write(LAYER_MASK, 0);
    send_hits(hit(5, 0, 0, 'h30));
    idle(4);
    check_value("flag before the core reset", longint'(model.reg_read(STATUS)), 2);
    model.core_reset();
    check_value("flag after the core reset", longint'(model.reg_read(STATUS)), 0);
  endfunction

  initial begin
    model = new(8);
    now = 0;
    passed = 0;
    failed = 0;

    case_expected_drift_saturation();
    case_negative_slope();
    case_offset_and_reach();
    case_ties();
    case_same_tube();
    case_slot_clear();
    case_stale();
    case_full_advance();
    case_word_full();
    case_same_layer_in_beat();
    case_known_flag();
    case_write_at_read_edge();
    case_window_wrap();
    case_tag_wrap();
    case_bonus();
    case_tubes_sixteen_apart();
    case_partner_reach();
    case_lanes_and_registers();
    case_parameters_held();
    case_layer_mask_register();
    case_masked_layers();
    case_masked_takes_no_part();
    case_mask_write_edge();
    case_masked_flag();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "model check failed");
    end
    $finish;
  end

endmodule
