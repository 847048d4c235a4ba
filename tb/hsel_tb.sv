module hsel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hsel_model_pkg::*;

  // ports
  logic         clk = 1'b0;
  logic         ctrl_phase = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         road_valid = 1'b0;
  logic         road_ready;
  logic [63:0]  road_data = '0;
  logic         hit_valid = 1'b0;
  logic [127:0] hit_data = '0;
  logic         fit_valid;
  logic         fit_last;
  logic [127:0] fit_data;
  logic         fit_ready = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Sequences in the class below write the port variables. The pins are copies written by a
  // module process, because a gate-level build that read the variables directly never updated a
  // gate fed only by axi_awvalid and axi_wvalid, so no write was taken.
  logic         pin_ctrl_phase;
  logic         pin_rst_n;
  logic         pin_ctrl_rst_n;
  logic         pin_road_valid;
  logic [63:0]  pin_road_data;
  logic         pin_hit_valid;
  logic [127:0] pin_hit_data;
  logic         pin_fit_ready;
  logic         pin_axi_awvalid;
  logic [15:0]  pin_axi_awaddr;
  logic         pin_axi_wvalid;
  logic [31:0]  pin_axi_wdata;
  logic [3:0]   pin_axi_wstrb;
  logic         pin_axi_bready;
  logic         pin_axi_arvalid;
  logic [15:0]  pin_axi_araddr;
  logic         pin_axi_rready;
  logic         pin_scan_en;
  logic         pin_test_mode;
  logic [15:0]  pin_scan_in;

  initial forever begin
    pin_ctrl_phase = ctrl_phase;
    pin_rst_n = rst_n;
    pin_ctrl_rst_n = ctrl_rst_n;
    pin_road_valid = road_valid;
    pin_road_data = road_data;
    pin_hit_valid = hit_valid;
    pin_hit_data = hit_data;
    pin_fit_ready = fit_ready;
    pin_axi_awvalid = axi_awvalid;
    pin_axi_awaddr = axi_awaddr;
    pin_axi_wvalid = axi_wvalid;
    pin_axi_wdata = axi_wdata;
    pin_axi_wstrb = axi_wstrb;
    pin_axi_bready = axi_bready;
    pin_axi_arvalid = axi_arvalid;
    pin_axi_araddr = axi_araddr;
    pin_axi_rready = axi_rready;
    pin_scan_en = scan_en;
    pin_test_mode = test_mode;
    pin_scan_in = scan_in;
    @(ctrl_phase or rst_n or ctrl_rst_n or road_valid or road_data or hit_valid or hit_data or
      fit_ready or axi_awvalid or axi_awaddr or axi_wvalid or axi_wdata or axi_wstrb or
      axi_bready or axi_arvalid or axi_araddr or axi_rready or scan_en or test_mode or scan_in);
  end

  hsel dut (
    .clk         (clk),
    .ctrl_phase  (pin_ctrl_phase),
    .rst_n       (pin_rst_n),
    .ctrl_rst_n  (pin_ctrl_rst_n),
    .road_valid  (pin_road_valid),
    .road_ready  (road_ready),
    .road_data   (pin_road_data),
    .hit_valid   (pin_hit_valid),
    .hit_data    (pin_hit_data),
    .fit_valid   (fit_valid),
    .fit_last    (fit_last),
    .fit_data    (fit_data),
    .fit_ready   (pin_fit_ready),
    .axi_awvalid (pin_axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (pin_axi_awaddr),
    .axi_wvalid  (pin_axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (pin_axi_wdata),
    .axi_wstrb   (pin_axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (pin_axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (pin_axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (pin_axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (pin_axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (pin_scan_en),
    .test_mode   (pin_test_mode),
    .scan_in     (pin_scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.952;
  real step = 0.119;
  longint watchdog_edges = 60000;

  // edges, processor clock and results
  logic clk_proc = 1'b1;
  logic axi_sample_clk = 1'b0;
  longint edge_count = 0;
  realtime edge_time = 0.0;
  bit control_edge = 1'b0;
  bit bench_started = 1'b0;
  int errors = 0;
  bit finished = 1'b0;

  hsel_model model = null;
  bit model_held = 1'b0;
  int lanes = 0;

  // register map
  localparam int REG_LANES = 'h0000;
  localparam int REG_ENABLE = 'h0004;
  localparam int REG_LANE_MASK = 'h0008;
  localparam int REG_STATUS = 'h000C;
  localparam int REG_ROADS_ACCEPTED = 'h0010;
  localparam int REG_LISTS_SENT = 'h0014;
  localparam int REG_HITS_STORED = 'h0018;
  localparam int REG_HITS_DROPPED = 'h001C;
  localparam int REG_MAX_DRIFT = 'h0020;
  localparam int REG_WINDOW = 'h0024;
  localparam int REG_BONUS = 'h0028;
  localparam int REG_SPEED = 'h002C;
  localparam int REG_LAYER_MASK = 'h0030;
  localparam int REG_HITS_MASKED = 'h0034;
  localparam int REG_Z_BASE = 'h0040;
  localparam int REG_OFFSET_BASE = 'h0060;
  localparam int TABLE_BASE = 'h1000;
  localparam int TABLE_STRIDE = 'h0400;
  localparam int TABLE_BROADCAST = 'h4000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // response codes and predictions
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 2;
  localparam int EXPECT_EITHER = -1;

  localparam int KIND_LANES = 0;
  localparam int KIND_ENABLE = 1;
  localparam int KIND_LANE_MASK = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_COUNTER = 4;
  localparam int KIND_PARAMETER = 5;
  localparam int KIND_TABLE = 6;
  localparam int KIND_BAD_LANE = 7;
  localparam int KIND_BROADCAST = 8;
  localparam int KIND_UNMAPPED = 9;
  localparam int KIND_LAYER_MASK = 10;

  localparam int TABLE_PEAKED = 0;
  localparam int TABLE_BIN = 1;
  localparam int TABLE_RANDOM = 2;

  // reset state, as each two-flop synchronizer sees its pin
  bit core_in_reset = 1'b1;
  bit ctrl_in_reset = 1'b1;
  bit core_pin_sampled = 1'b0;
  bit ctrl_pin_sampled = 1'b0;
  longint core_reset_edge = -1;
  longint ctrl_reset_edge = -1;
  longint core_release_edge = -1;
  longint ctrl_release_edge = -1;
  bit [1:0] core_valid_at_reset = '0;
  bit [4:0] ctrl_flags_now = '0;
  bit [4:0] ctrl_flags_at_reset = '0;
  int unsigned ctrl_epoch = 0;
  realtime core_pin_time = -1.0;
  realtime ctrl_pin_time = -1.0;

  // road bookkeeping
  longint road_fire_edge = -1;
  longint last_accept_edge = -1000;
  int road_index_next = 0;
  int pending_index [$];
  longint accept_edge_of [int];
  bit [63:0] road_of [int];
  bit [255:0] record_of [int];
  longint roads_accepted_count = 0;
  longint lists_sent_count = 0;
  longint records_lost = 0;
  longint records_checked = 0;
  longint entries_checked = 0;

  // fitter bookkeeping
  int fit_beat = 0;
  bit [127:0] fit_beat0 = '0;
  bit fit_first_seen = 1'b0;
  longint fit_first_edge = -1;
  longint last_record_edge = -1000;
  longint last_fit_stall_edge = -1000;
  bit fit_stalled = 1'b0;
  bit [127:0] fit_stalled_data = '0;
  logic fit_stalled_last = 1'b0;
  int latency_worst = -1;
  int latency_count = 0;
  int latency_contended = 0;
  int latency_contended_worst = -1;

  // control port bookkeeping
  longint aw_fire_edge = -1;
  longint ar_fire_edge = -1;
  longint b_fire_edge = -1;
  longint r_fire_edge = -1;
  logic [1:0] b_fire_resp = '0;
  logic [1:0] r_fire_resp = '0;
  logic [31:0] r_fire_data = '0;
  int write_outstanding = 0;
  int read_outstanding = 0;
  bit last_served_write = 1'b0;
  longint aw_wait_since = -1;
  longint ar_wait_since = -1;
  int ready_percent = 100;
  bit [72:0] odd_inputs = '0;
  longint odd_edge = -1;

  // counter brackets for reads, HITS_MASKED last
  localparam int COUNTERS = 5;
  longint counter_now [COUNTERS] = '{0, 0, 0, 0, 0};
  longint counter_previous [COUNTERS] = '{0, 0, 0, 0, 0};
  longint counter_low [COUNTERS] = '{0, 0, 0, 0, 0};
  longint counter_high [COUNTERS] = '{0, 0, 0, 0, 0};
  longint outstanding_low = 0;
  longint outstanding_high = 0;

  // The outstanding count may show a road an edge after its acceptance or beat 1, so a read's
  // bracket takes every value from the control edge before its handshake on.
  longint outstanding_recent_low = 0;
  longint outstanding_recent_high = 0;

  // core edges from a LAYER_MASK write's handshake to the edge at which it is carried out, as the
  // writes in traffic find it
  longint mask_write_delay = -1;

  // register mirror
  bit enable_mirror = 1'b0;
  longint enable_change_edge = -1000;
  int param_z [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int param_offset [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int param_speed = 0;
  int param_max_drift = 0;
  int param_window = 0;
  int param_bonus = 0;

  // traffic
  typedef struct {
    bit valid;
    int intercept;
    int slope;
    int tube [8];
  } track_t;

  typedef struct {
    bit [127:0] beat;
    bit closes;
    int tag;
  } beat_item_t;

  track_t tracks [256];
  beat_item_t beat_queue [$];
  bit [63:0] road_queue [$];
  bit road_used [bit [63:0]];
  bit hits_auto = 1'b0;
  bit hits_paused = 1'b0;
  bit roads_auto = 1'b0;
  bit random_traffic = 1'b0;
  bit fit_hold = 1'b0;
  int hit_gap_percent = 0;
  int road_gap_percent = 0;
  int fit_ready_percent = 100;
  int next_crossing = 0;
  int complete_crossing = -1;
  longint beats_sent = 0;

  // messages

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE edge %0d: %s", edge_count, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("NOTE %0d roads, %0d records checked (%0d entries), %0d lost to resets, %0d hit beats", road_index_next,
             records_checked, entries_checked, records_lost, beats_sent);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test=%s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic string entry_text(bit [29:0] entry);
    return $sformatf("(score %0d layer %0d tube %0d drift %0d)", entry[29:21], entry[20:18], entry[17:10],
                     entry[9:0]);
  endfunction

  function automatic string record_difference(bit [255:0] expected, bit [255:0] actual);
    string text;
    text = $sformatf("header expected tag %02h count %0d seq %0d, got tag %02h count %0d seq %0d",
                     expected[255:248], expected[247:244], expected[243:240],
                     actual[255:248], actual[247:244], actual[243:240]);
    for (int k = 0; k < 8; k++) begin
      if (expected[239 - 30 * k -: 30] !== actual[239 - 30 * k -: 30]) begin
        text = {text, $sformatf("; first differing entry %0d expected %s got %s", k,
                                entry_text(expected[239 - 30 * k -: 30]), entry_text(actual[239 - 30 * k -: 30]))};
        break;
      end
    end
    return text;
  endfunction

  // formats

  function automatic bit [31:0] make_hit(int layer, int tube, int drift, int tag);
    return {1'b1, 3'(layer), 8'(tube), 10'(drift), 8'(tag), 2'b00};
  endfunction

  function automatic bit [63:0] make_road(int tag, int intercept, int slope, int windows [8]);
    bit [63:0] road;
    road = '0;
    road[63:56] = 8'(tag);
    road[55:40] = 16'(intercept);
    road[39:28] = 12'(slope);
    for (int l = 0; l < 8; l++)
      road[4 + 3 * l +: 3] = 3'(windows[l]);
    return road;
  endfunction

  function automatic int record_count(bit [255:0] record);
    return int'(record[247:244]);
  endfunction

  function automatic int record_score(bit [255:0] record, int layer, int tube, int drift);
    for (int k = 0; k < 8; k++) begin
      bit [29:0] entry;
      entry = record[239 - 30 * k -: 30];
      if (k < record_count(record) && int'(entry[20:18]) == layer && int'(entry[17:10]) == tube &&
          int'(entry[9:0]) == drift)
        return int'(entry[29:21]);
    end
    return -1;
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int bucket_of(int tube);
    return (tube >> 1) & 7;
  endfunction

  // core reset side effects on the bench and the model
  function automatic void note_core_reset();
    if (model != null) begin
      while (model.records_ready() > 0)
        void'(model.pop_record());
      model.core_reset();
    end
    records_lost += pending_index.size();
    pending_index.delete();
    fit_beat = 0;
    fit_first_seen = 1'b0;
    fit_stalled = 1'b0;
    roads_accepted_count = 0;
    lists_sent_count = 0;
    last_accept_edge = -1000;
    enable_mirror = 1'b0;
    enable_change_edge = -1000;
    for (int l = 0; l < 8; l++) begin
      param_z[l] = 0;
      param_offset[l] = 0;
    end
    param_speed = 0;
    param_max_drift = 0;
    param_window = 0;
    param_bonus = 0;
    beat_queue.delete();
    complete_crossing = -1;
    for (int t = 0; t < 256; t++)
      tracks[t].valid = 1'b0;
  endfunction

  function automatic void note_ctrl_reset();
    ctrl_epoch++;
    write_outstanding = 0;
    read_outstanding = 0;
    last_served_write = 1'b0;
    aw_wait_since = -1;
    ar_wait_since = -1;
  endfunction

  // sampling at each edge, with the values the dut sees there

  function automatic void sample_core(longint e);
    if (hit_valid === 1'b1) begin
      beats_sent++;
      if (model != null && !core_in_reset)
        model.hit_beat(e, hit_data);
    end

    if (road_valid === 1'b1 && road_ready === 1'b1) begin
      if (core_in_reset)
        fail("road handshake while the core is in reset");
      road_fire_edge = e;
      last_accept_edge = e;
      roads_accepted_count++;
      accept_edge_of[road_index_next] = e;
      road_of[road_index_next] = road_data;
      pending_index.push_back(road_index_next);
      road_index_next++;
      if (model != null)
        model.road_accept(e, road_data);
    end

    if (model != null && !model_held)
      model.advance(e);

    if (bench_started && core_in_reset && (road_ready !== 1'b0 || fit_valid !== 1'b0))
      fail($sformatf("road_ready %b fit_valid %b while the core is in reset", road_ready, fit_valid));

    // fitter port
    if (fit_stalled && !core_in_reset && core_reset_edge != e - 1) begin
      if (fit_valid !== 1'b1 || fit_data !== fit_stalled_data || fit_last !== fit_stalled_last)
        fail("fitter output changed while fit_ready was low");
    end
    if (fit_ready !== 1'b1)
      last_fit_stall_edge = e;

    if (fit_valid === 1'b1 && !core_in_reset) begin
      if (fit_beat == 0 && !fit_first_seen) begin
        fit_first_seen = 1'b1;
        fit_first_edge = e;
      end
      if (fit_ready === 1'b1) begin
        if (fit_last !== (fit_beat == 1))
          fail($sformatf("fit_last %b on beat %0d", fit_last, fit_beat));
        if (fit_beat == 0) begin
          fit_beat0 = fit_data;
          fit_beat = 1;
        end else begin
          take_record(e, {fit_beat0, fit_data});
          fit_beat = 0;
          fit_first_seen = 1'b0;
        end
      end
    end
    fit_stalled = (fit_valid === 1'b1) && (fit_ready !== 1'b1) && !core_in_reset;
    fit_stalled_data = fit_data;
    fit_stalled_last = fit_last;
  endfunction

  function automatic void take_record(longint e, bit [255:0] record);
    int index;
    bit [255:0] expected;
    int latency;
    bit contended;

    lists_sent_count++;
    if (pending_index.size() == 0) begin
      fail($sformatf("record with no road outstanding: tag %02h", record[255:248]));
      return;
    end
    index = pending_index.pop_front();
    record_of[index] = record;

    if (model.records_ready() == 0) begin
      fail($sformatf("record for road %0d (accepted at edge %0d) before the model has one", index,
                     accept_edge_of[index]));
    end else begin
      expected = model.pop_record();
      records_checked++;
      entries_checked += record_count(expected);
      if (record !== expected)
        fail($sformatf("road %0d (%h) accepted at edge %0d: %s", index, road_of[index], accept_edge_of[index],
                       record_difference(expected, record)));
    end

    // latency of beat 0
    latency = int'(fit_first_edge - accept_edge_of[index] - 1);
    contended = (last_fit_stall_edge >= accept_edge_of[index]) || (last_record_edge >= fit_first_edge - 1);
    if (contended) begin
      latency_contended++;
      if (latency > latency_contended_worst)
        latency_contended_worst = latency;
    end else begin
      latency_count++;
      if (latency > latency_worst)
        latency_worst = latency;
    end
    last_record_edge = e;
  endfunction

  function automatic void sample_control(longint e);
    bit [4:0] flags;
    bit [72:0] inputs;
    bit aw_fire;
    bit ar_fire;

    flags = {axi_awready === 1'b1, axi_wready === 1'b1, axi_arready === 1'b1, axi_bvalid === 1'b1,
             axi_rvalid === 1'b1};
    inputs = {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid, axi_araddr,
              axi_rready};

    if (bench_started && ctrl_in_reset && flags != 5'd0)
      fail($sformatf("control outputs ready/valid %b during the control reset", flags));
    ctrl_flags_now = flags;

    if (!control_edge) begin
      odd_inputs = inputs;
      odd_edge = e;
      return;
    end

    // the processor drives the slave only at its edges
    if (bench_started && odd_edge == e - 1 && inputs != odd_inputs)
      fail("bench drove a control input off a processor control edge");

    if (!bench_started || ctrl_in_reset)
      return;

    // responses with nothing outstanding are stale
    if (flags[1] && write_outstanding == 0)
      fail("write response with no write outstanding");
    if (flags[0] && read_outstanding == 0)
      fail($sformatf("read response with no read outstanding (rdata %h)", axi_rdata));
    if (flags[4] != flags[3])
      fail($sformatf("awready %b and wready %b differ", flags[4], flags[3]));
    if (flags[4] && !(axi_awvalid && axi_wvalid))
      fail("awready without awvalid and wvalid");
    if (flags[2] && !axi_arvalid)
      fail("arready without arvalid");

    aw_fire = axi_awvalid && flags[4];
    ar_fire = axi_arvalid && flags[2];

    // one access at a time, alternating when both wait
    if (aw_fire || ar_fire) begin
      if (aw_fire && ar_fire)
        fail("write and read accepted at the same edge");
      if (write_outstanding + read_outstanding != 0)
        fail("access accepted while another is outstanding");
      if (aw_wait_since >= 0 && ar_wait_since >= 0 && aw_wait_since <= e - 2 && ar_wait_since <= e - 2 &&
          aw_fire == last_served_write)
        fail($sformatf("%s served first although the %s was served last", aw_fire ? "write" : "read",
                       aw_fire ? "write" : "read"));
    end

    if (aw_fire) begin
      aw_fire_edge = e;
      write_outstanding++;
      last_served_write = 1'b1;
    end
    if (ar_fire) begin
      ar_fire_edge = e;
      read_outstanding++;
      last_served_write = 1'b0;
      for (int i = 0; i < COUNTERS; i++)
        counter_low[i] = counter_previous[i];
      outstanding_low = outstanding_recent_low;
      outstanding_high = outstanding_recent_high;
    end
    if (flags[1] && axi_bready) begin
      b_fire_edge = e;
      b_fire_resp = axi_bresp;
      write_outstanding--;
    end
    if (flags[0] && axi_rready) begin
      r_fire_edge = e;
      r_fire_resp = axi_rresp;
      r_fire_data = axi_rdata;
      read_outstanding--;
      for (int i = 0; i < COUNTERS; i++)
        counter_high[i] = counter_now[i];
      if (axi_rresp == RESP_SLVERR && axi_rdata !== 32'd0)
        fail($sformatf("read answered SLVERR with rdata %h", axi_rdata));
    end

    aw_wait_since = (axi_awvalid && axi_wvalid && !aw_fire) ? ((aw_wait_since < 0) ? e : aw_wait_since) : -1;
    ar_wait_since = (axi_arvalid && !ar_fire) ? ((ar_wait_since < 0) ? e : ar_wait_since) : -1;
  endfunction

  function automatic void sample_edge();
    longint e;
    e = edge_count;

    // In test mode each pin is its synchronized reset, so an edge resets its domain when the pin
    // is low just before it, and the edge before is the last that runs normally.
    if (test_mode === 1'b1 && core_in_reset != (rst_n !== 1'b1)) begin
      core_in_reset = (rst_n !== 1'b1);
      if (core_in_reset) begin
        core_reset_edge = e - 1;
        core_valid_at_reset = {road_ready === 1'b1, fit_valid === 1'b1};
        note_core_reset();
      end else begin
        core_release_edge = e - 1;
      end
    end
    if (test_mode === 1'b1 && control_edge && ctrl_in_reset != (ctrl_rst_n !== 1'b1)) begin
      ctrl_in_reset = (ctrl_rst_n !== 1'b1);
      if (ctrl_in_reset) begin
        ctrl_reset_edge = e - 2;
        ctrl_flags_at_reset = ctrl_flags_now;
        note_ctrl_reset();
      end else begin
        ctrl_release_edge = e - 2;
      end
    end

    sample_core(e);

    counter_now[0] = roads_accepted_count;
    counter_now[1] = lists_sent_count;
    counter_now[2] = (model != null) ? model.hits_stored : 0;
    counter_now[3] = (model != null) ? model.hits_dropped : 0;
    counter_now[4] = (model != null) ? model.hits_masked : 0;
    if (roads_accepted_count - lists_sent_count < outstanding_low)
      outstanding_low = roads_accepted_count - lists_sent_count;
    if (roads_accepted_count - lists_sent_count > outstanding_high)
      outstanding_high = roads_accepted_count - lists_sent_count;
    if (roads_accepted_count - lists_sent_count < outstanding_recent_low)
      outstanding_recent_low = roads_accepted_count - lists_sent_count;
    if (roads_accepted_count - lists_sent_count > outstanding_recent_high)
      outstanding_recent_high = roads_accepted_count - lists_sent_count;

    sample_control(e);

    if (control_edge) begin
      for (int i = 0; i < COUNTERS; i++)
        counter_previous[i] = counter_now[i];
      outstanding_recent_low = roads_accepted_count - lists_sent_count;
      outstanding_recent_high = roads_accepted_count - lists_sent_count;
    end

    // The first flop samples the pin at every edge of its clock and the second one follows it,
    // so transfers at the edge after the pin is sampled low still complete and are then flushed.
    if (test_mode !== 1'b1 && core_in_reset == core_pin_sampled) begin
      core_in_reset = !core_pin_sampled;
      if (core_in_reset) begin
        core_reset_edge = e;
        core_valid_at_reset = {road_ready === 1'b1, fit_valid === 1'b1};
        note_core_reset();
      end else begin
        core_release_edge = e;
      end
    end
    core_pin_sampled = (rst_n === 1'b1);

    if (control_edge) begin
      if (test_mode !== 1'b1 && ctrl_in_reset == ctrl_pin_sampled) begin
        ctrl_in_reset = !ctrl_pin_sampled;
        if (ctrl_in_reset) begin
          ctrl_reset_edge = e;
          ctrl_flags_at_reset = ctrl_flags_now;
          note_ctrl_reset();
        end else begin
          ctrl_release_edge = e;
        end
      end
      ctrl_pin_sampled = (ctrl_rst_n === 1'b1);
    end
  endfunction

  // traffic generators

  function automatic int position_of(int intercept, int slope, int layer);
    return intercept + ((slope * param_z[layer]) >>> 10);
  endfunction

  function automatic int expected_drift(int position, int tube, int layer);
    int distance;
    distance = position - (16 * tube + 8 + param_offset[layer]);
    if (distance < 0)
      distance = -distance;
    if (distance > 255)
      distance = 255;
    return clamp(distance * param_speed / 4, 0, 2047);
  endfunction

  function automatic void push_beat(bit [31:0] hits [4], bit closes, int tag);
    beat_item_t item;
    item.beat = {hits[3], hits[2], hits[1], hits[0]};
    item.closes = closes;
    item.tag = tag;
    beat_queue.push_back(item);
  endfunction

  function automatic void shuffle(ref bit [31:0] hits [4]);
    for (int i = 3; i > 0; i--) begin
      int j;
      bit [31:0] held;
      j = int'($urandom_range(i));
      held = hits[i];
      hits[i] = hits[j];
      hits[j] = held;
    end
  endfunction

  // one crossing: the track's eight hits, then neighbours and mean-timer partners
  function automatic void generate_crossing();
    int tag;
    track_t track;
    int drift [8];
    bit [31:0] hits [4];
    int layers [8];
    int beats;

    tag = next_crossing;
    track.valid = 1'b1;
    track.intercept = random_between(16 * 24, 16 * 230);
    track.slope = random_between(-300, 300);
    for (int l = 0; l < 8; l++) begin
      int position;
      position = position_of(track.intercept, track.slope, l);
      track.tube[l] = clamp(position / 16, 0, 255);
      drift[l] = clamp(expected_drift(position, track.tube[l], l) + random_between(-12, 12), 0, 1023);
    end
    drift[7] = clamp(param_max_drift - drift[6] + random_between(-param_window - 3, param_window + 3), 0, 1023);
    drift[1] = clamp(param_max_drift - drift[0] + random_between(-param_window - 3, param_window + 3), 0, 1023);
    tracks[tag] = track;

    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++)
        hits[i] = make_hit(4 * b + i, track.tube[4 * b + i], drift[4 * b + i], tag);
      shuffle(hits);
      push_beat(hits, 1'b0, tag);
    end

    beats = random_traffic ? random_between(1, 3) : 2;
    for (int b = 0; b < beats; b++) begin
      for (int l = 0; l < 8; l++)
        layers[l] = l;
      for (int i = 7; i > 0; i--) begin
        int j;
        int held;
        j = int'($urandom_range(i));
        held = layers[i];
        layers[i] = layers[j];
        layers[j] = held;
      end
      for (int i = 0; i < 4; i++) begin
        int l;
        int tube;
        int hit_drift;
        l = layers[i];
        tube = clamp(track.tube[l] + random_between(-3, 3), 0, 255);
        if ($urandom_range(3) == 0)
          tube = (tube + 16) & 255;
        hit_drift = int'($urandom_range(1023));
        if (l >= 6 && $urandom_range(1) == 0)
          hit_drift = clamp(param_max_drift - drift[l ^ 1] + random_between(-param_window - 2, param_window + 2),
                            0, 1023);
        hits[i] = make_hit(l, tube, hit_drift, tag);
        if ($urandom_range(7) == 0)
          hits[i][31] = 1'b0;
        if (random_traffic) begin
          if ($urandom_range(15) == 0)
            hits[i][30:28] = hits[(i + 1) % 4][30:28];
          if ($urandom_range(15) == 0)
            hits[i][9:2] = 8'(tag - random_between(10, 24));
          if ($urandom_range(63) == 0)
            hits[i][9:2] = 8'(tag + random_between(1, 200));
          if ($urandom_range(7) == 0)
            hits[i][1:0] = 2'($urandom_range(3));
          if (!hits[i][31])
            hits[i][30:0] = 31'($urandom);
        end
      end
      push_beat(hits, b == beats - 1, tag);
    end

    if (random_traffic) begin
      case ($urandom_range(19))
        0:       next_crossing = (tag + random_between(17, 60)) & 255;
        1, 2:    next_crossing = (tag + random_between(2, 5)) & 255;
        3:       next_crossing = tag;
        default: next_crossing = (tag + 1) & 255;
      endcase
    end else begin
      next_crossing = (tag + 1) & 255;
    end
  endfunction

  function automatic bit [63:0] generate_road();
    int tag;
    int intercept;
    int slope;
    int windows [8];
    bit [63:0] road;

    if (complete_crossing < 0)
      tag = next_crossing;
    else
      tag = (complete_crossing - random_between(1, 5)) & 255;
    if (random_traffic && $urandom_range(9) == 0)
      tag = (complete_crossing + random_between(-20, 3)) & 255;

    if (tracks[tag].valid && !(random_traffic && $urandom_range(7) == 0)) begin
      intercept = tracks[tag].intercept + random_between(-6, 6);
      slope = clamp(tracks[tag].slope + random_between(-10, 10), -2048, 2047);
      for (int l = 0; l < 8; l++)
        windows[l] = (bucket_of(tracks[tag].tube[l]) - random_between(0, 1)) & 7;
    end else begin
      intercept = ($urandom_range(3) == 0) ? int'($urandom_range(65535)) : int'($urandom_range(4095));
      slope = random_between(-2048, 2047);
      for (int l = 0; l < 8; l++)
        windows[l] = int'($urandom_range(7));
    end

    road = make_road(tag, intercept, slope, windows);
    while (road_used.exists(road))
      road[55:40] = road[55:40] + 16'd1;
    road_used[road] = 1'b1;
    if (random_traffic && $urandom_range(7) == 0)
      road[3:0] = 4'($urandom_range(15));
    return road;
  endfunction

  // pins of the core ports move here, a quarter period after the edge
  function automatic void drive_core();
    ctrl_phase = !clk_proc;

    if (road_valid && road_fire_edge == edge_count)
      road_valid = 1'b0;
    if (!road_valid && int'($urandom_range(99)) >= road_gap_percent) begin
      if (road_queue.size() == 0 && roads_auto)
        road_queue.push_back(generate_road());
      if (road_queue.size() > 0) begin
        road_data = road_queue.pop_front();
        road_valid = 1'b1;
      end
    end
    if (!road_valid && random_traffic)
      road_data = {$urandom, $urandom};

    hit_valid = 1'b0;
    if (!core_in_reset && !hits_paused && int'($urandom_range(99)) >= hit_gap_percent) begin
      if (beat_queue.size() == 0 && hits_auto)
        generate_crossing();
      if (beat_queue.size() > 0) begin
        beat_item_t item;
        item = beat_queue.pop_front();
        hit_data = item.beat;
        hit_valid = 1'b1;
        if (item.closes)
          complete_crossing = item.tag;
      end
    end
    if (!hit_valid && random_traffic)
      hit_data = {$urandom, $urandom, $urandom, $urandom};

    fit_ready = !fit_hold && int'($urandom_range(99)) < fit_ready_percent;
  endfunction

  // clock, edge sampling and drive points
  task automatic run_clock();
    forever begin
      #(4 * step);
      edge_count++;
      edge_time = $realtime;
      control_edge = !clk_proc;
      sample_edge();
      clk_proc = control_edge;
      clk = 1'b1;
      if (errors > 20 || edge_count > watchdog_edges) begin
        if (edge_count > watchdog_edges)
          fail($sformatf("watchdog: test=%s still running", test_name));
        finish_run();
      end
      #(2 * step);
      drive_core();
      #(2 * step);
      clk = 1'b0;
      axi_sample_clk = !clk_proc;
    end
  endtask

  // tasks live in a class so that each is compiled once, because expanding them at every call
  // made the bench build take over half an hour
  class bench_sequences;

    // address classes

    function automatic int address_kind(logic [15:0] address);
      int a;
      a = int'({address[15:2], 2'b00});
      if (a == REG_LANES)
        return KIND_LANES;
      if (a == REG_ENABLE)
        return KIND_ENABLE;
      if (a == REG_LANE_MASK)
        return KIND_LANE_MASK;
      if (a == REG_STATUS)
        return KIND_STATUS;
      if ((a >= REG_ROADS_ACCEPTED && a <= REG_HITS_DROPPED) || a == REG_HITS_MASKED)
        return KIND_COUNTER;
      if (a == REG_LAYER_MASK)
        return KIND_LAYER_MASK;
      if (a >= REG_MAX_DRIFT && a <= REG_SPEED)
        return KIND_PARAMETER;
      if (a >= REG_Z_BASE && a < REG_Z_BASE + 32)
        return KIND_PARAMETER;
      if (a >= REG_OFFSET_BASE && a < REG_OFFSET_BASE + 32)
        return KIND_PARAMETER;
      if (a >= TABLE_BASE && a < TABLE_BROADCAST)
        return ((a - TABLE_BASE) / TABLE_STRIDE < lanes) ? KIND_TABLE : KIND_BAD_LANE;
      if (a >= TABLE_BROADCAST && a < TABLE_BROADCAST + 'h400)
        return KIND_BROADCAST;
      return KIND_UNMAPPED;
    endfunction

    function automatic logic [31:0] field_mask(logic [15:0] address);
      int a;
      a = int'({address[15:2], 2'b00});
      case (address_kind(address))
        KIND_ENABLE:    return 32'h1;
        KIND_LANE_MASK: return (32'd1 << lanes) - 1;
        KIND_LAYER_MASK: return 32'hFF;
        KIND_TABLE:     return 32'hFFFF_FFFF;
        KIND_PARAMETER: begin
          if (a == REG_BONUS)
            return 32'h1FF;
          if (a >= REG_OFFSET_BASE)
            return 32'hFF;
          return 32'h3FF;
        end
        default:        return 32'h0;
      endcase
    endfunction

    // guarded accesses are certain to pass only when disabled and long idle
    function automatic int guard_state();
      if (enable_mirror)
        return EXPECT_SLVERR;
      if (edge_count - last_accept_edge >= 80 && edge_count - enable_change_edge >= 10)
        return EXPECT_OKAY;
      return EXPECT_EITHER;
    endfunction

    function automatic int predict_write(logic [15:0] address, logic [3:0] strobe);
      if (core_in_reset)
        return EXPECT_SLVERR;
      if (strobe != 4'hF)
        return EXPECT_SLVERR;
      if (model != null && model.write_response(address, strobe) != RESP_OKAY)
        return EXPECT_SLVERR;
      case (address_kind(address))
        KIND_ENABLE,
        KIND_LAYER_MASK: return EXPECT_OKAY;
        KIND_LANE_MASK,
        KIND_PARAMETER,
        KIND_TABLE,
        KIND_BROADCAST: return guard_state();
        default:        return EXPECT_SLVERR;
      endcase
    endfunction

    function automatic int predict_read(logic [15:0] address);
      if (core_in_reset)
        return EXPECT_SLVERR;
      case (address_kind(address))
        KIND_LANES,
        KIND_ENABLE,
        KIND_LANE_MASK,
        KIND_LAYER_MASK,
        KIND_STATUS,
        KIND_COUNTER,
        KIND_PARAMETER: return EXPECT_OKAY;
        KIND_TABLE:     return guard_state();
        default:        return EXPECT_SLVERR;
      endcase
    endfunction

    function automatic logic [31:0] expected_read_data(logic [15:0] address);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      case (address_kind(address))
        KIND_LANES:  return 32'(lanes);
        KIND_ENABLE: return {31'd0, enable_mirror};
        default:     return model.reg_read(a);
      endcase
    endfunction

    // model side of an accepted write
    function automatic void apply_write(logic [15:0] address, logic [31:0] data);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      model.reg_write(a, data);
      if (a == REG_ENABLE) begin
        if (enable_mirror != data[0])
          enable_change_edge = edge_count;
        enable_mirror = data[0];
      end
      if (a == REG_MAX_DRIFT)
        param_max_drift = int'(data[9:0]);
      if (a == REG_WINDOW)
        param_window = int'(data[9:0]);
      if (a == REG_BONUS)
        param_bonus = int'(data[8:0]);
      if (a == REG_SPEED)
        param_speed = int'(data[9:0]);
      if (a >= REG_Z_BASE && a < REG_Z_BASE + 32)
        param_z[(a - REG_Z_BASE) / 4] = int'(data[9:0]);
      if (a >= REG_OFFSET_BASE && a < REG_OFFSET_BASE + 32)
        param_offset[(a - REG_OFFSET_BASE) / 4] = int'(signed'(data[7:0]));
    endfunction

    // test points are an eighth of a period after each edge
    task automatic next_cycle();
      @(posedge clk);
      #(step);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) next_cycle();
    endtask

    task automatic next_control();
      do
        next_cycle();
      while (!control_edge);
    endtask

    function automatic bit at_control_point();
      return control_edge && ($realtime - edge_time) > 0.5 * step && ($realtime - edge_time) < 1.5 * step;
    endfunction

    task automatic to_control();
      if (!at_control_point())
        next_control();
    endtask

    // control port master

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit aborted);
      int unsigned epoch;
      bit accepted;
      longint start;

      to_control();
      epoch = ctrl_epoch;
      aborted = 1'b0;
      response = 2'b11;
      accepted = 1'b0;
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      start = edge_count;
      // a handshake at the edge that closes the slave for a control reset still counts
      while (!accepted) begin
        next_control();
        if (aw_fire_edge == edge_count) begin
          accepted = 1'b1;
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end else if (epoch != ctrl_epoch || edge_count - start > 4000) begin
          if (epoch == ctrl_epoch)
            fail($sformatf("write to %h not accepted", address));
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      forever begin
        axi_bready = int'($urandom_range(99)) < ready_percent;
        next_control();
        if (b_fire_edge == edge_count)
          break;
        if (epoch != ctrl_epoch || edge_count - start > 4000) begin
          if (epoch == ctrl_epoch)
            fail($sformatf("write to %h not answered", address));
          axi_bready = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      axi_bready = 1'b0;
      response = b_fire_resp;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit aborted);
      int unsigned epoch;
      bit accepted;
      longint start;

      to_control();
      epoch = ctrl_epoch;
      aborted = 1'b0;
      response = 2'b11;
      data = '0;
      accepted = 1'b0;
      axi_araddr = address;
      axi_arvalid = 1'b1;
      start = edge_count;
      while (!accepted) begin
        next_control();
        if (ar_fire_edge == edge_count) begin
          accepted = 1'b1;
          axi_arvalid = 1'b0;
        end else if (epoch != ctrl_epoch || edge_count - start > 4000) begin
          if (epoch == ctrl_epoch)
            fail($sformatf("read of %h not accepted", address));
          axi_arvalid = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      forever begin
        axi_rready = int'($urandom_range(99)) < ready_percent;
        next_control();
        if (r_fire_edge == edge_count)
          break;
        if (epoch != ctrl_epoch || edge_count - start > 4000) begin
          if (epoch == ctrl_epoch)
            fail($sformatf("read of %h not answered", address));
          axi_rready = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      axi_rready = 1'b0;
      response = r_fire_resp;
      data = r_fire_data;
    endtask

    function automatic string response_text(int response);
      case (response)
        EXPECT_OKAY:   return "OKAY";
        EXPECT_SLVERR: return "SLVERR";
        default:       return "OKAY or SLVERR";
      endcase
    endfunction

    function automatic bit response_matches(logic [1:0] response, int predicted, int settled);
      if (predicted == EXPECT_EITHER || settled == EXPECT_EITHER || predicted != settled)
        return response == RESP_OKAY || response == RESP_SLVERR;
      return int'(response) == predicted;
    endfunction

    task automatic wait_guard_open();
      longint start;
      start = edge_count;
      if (enable_mirror)
        fail("guarded access needs ENABLE = 0");
      while (guard_state() != EXPECT_OKAY && edge_count - start < 2000)
        next_cycle();
      if (guard_state() != EXPECT_OKAY)
        fail("block never idle for a guarded access");
    endtask

    task automatic do_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      int predicted;
      int settled;
      logic [1:0] response;
      bit aborted;

      predicted = predict_write(address, strobe);
      if (predicted == EXPECT_EITHER && !enable_mirror) begin
        wait_guard_open();
        predicted = predict_write(address, strobe);
      end
      axi_write(address, data, strobe, response, aborted);
      if (aborted)
        return;
      settled = predict_write(address, strobe);
      if (!response_matches(response, predicted, settled))
        fail($sformatf("write %h to %h strobe %b: response %b, expected %s", data, address, strobe, response,
                       response_text(predicted)));
      else if (response == RESP_OKAY)
        apply_write(address, data);
    endtask

    task automatic do_read(input logic [15:0] address, output logic [31:0] data, input bit check = 1'b1);
      int predicted;
      int settled;
      logic [1:0] response;
      bit aborted;

      predicted = predict_read(address);
      if (predicted == EXPECT_EITHER && !enable_mirror) begin
        wait_guard_open();
        predicted = predict_read(address);
      end
      axi_read(address, data, response, aborted);
      if (aborted)
        return;
      settled = predict_read(address);
      if (!response_matches(response, predicted, settled)) begin
        fail($sformatf("read of %h: response %b, expected %s", address, response, response_text(predicted)));
      end else if (response == RESP_OKAY && check && model != null) begin
        logic [31:0] expected;
        expected = expected_read_data(address);
        if (data !== expected)
          fail($sformatf("read of %h: %h, expected %h", address, data, expected));
      end
    endtask

    // a counter read lies between its value before the request and at the response
    task automatic check_counter(input logic [15:0] address);
      int index;
      logic [31:0] data;
      index = (int'(address) == REG_HITS_MASKED) ? 4 : (int'(address) - REG_ROADS_ACCEPTED) / 4;
      do_read(address, data, 1'b0);
      if (longint'(data) < counter_low[index] || longint'(data) > counter_high[index])
        fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, data, counter_low[index],
                       counter_high[index]));
    endtask

    task automatic check_counters();
      check_counter(REG_ROADS_ACCEPTED);
      check_counter(REG_LISTS_SENT);
      check_counter(REG_HITS_STORED);
      check_counter(REG_HITS_DROPPED);
      check_counter(REG_HITS_MASKED);
    endtask

    // The core carries out a read at an edge r that is not a control edge, between the handshake
    // and the response, and the read shows the flag after edge r-1. The model's flag is -1 where
    // those edges disagree.
    function automatic int model_masked_flag(longint handshake, longint response);
      int flag;
      flag = int'(model.masked_flag_at(handshake));
      for (longint r = handshake + 3; r < response; r += 2)
        if (int'(model.masked_flag_at(r - 1)) != flag)
          return -1;
      return flag;
    endfunction

    task automatic check_status(input int busy, input bit check_outstanding = 1'b1, input int masked = -1,
                                input string what = "STATUS");
      logic [31:0] data;
      int modelled;
      do_read(REG_STATUS, data, 1'b0);
      if (busy >= 0 && data[0] !== busy[0])
        fail($sformatf("STATUS busy %b, expected %0d", data[0], busy));
      if (check_outstanding && (longint'(data[24:16]) < outstanding_low || longint'(data[24:16]) > outstanding_high))
        fail($sformatf("STATUS outstanding %0d, expected %0d to %0d", data[24:16], outstanding_low, outstanding_high));
      if (data[15:2] !== '0 || data[31:25] !== '0)
        fail($sformatf("STATUS unused bits set: %h", data));
      if (r_fire_edge > ar_fire_edge && r_fire_resp == RESP_OKAY) begin
        modelled = model_masked_flag(ar_fire_edge, r_fire_edge);
        if (modelled >= 0 && data[1] !== modelled[0])
          fail($sformatf("%s: masked flag %b, model %0d", what, data[1], modelled));
      end
      if (masked >= 0 && data[1] !== masked[0])
        fail($sformatf("%s: masked flag %b, expected %0d", what, data[1], masked));
    endtask

    // resets, asserted and released between edges

    // the pin falls at a time counted from the core edge that lies some edges after the latest one
    task automatic drop_reset_pin(input bit core, input int ahead, input real offset);
      realtime target;
      target = edge_time + real'(ahead) * 8.0 * step + offset;
      if (target > $realtime)
        #(target - $realtime);
      if (core)
        rst_n = 1'b0;
      else
        ctrl_rst_n = 1'b0;
      if (core)
        note($sformatf("rst_n falls %.3f ns after the edge", $realtime - edge_time));
      else
        note($sformatf("ctrl_rst_n falls %.3f ns after the edge", $realtime - edge_time));
    endtask

    task automatic assert_core_reset();
      #(2 * step);
      rst_n = 1'b0;
    endtask

    task automatic release_core_reset();
      #(2 * step);
      rst_n = 1'b1;
    endtask

    task automatic assert_ctrl_reset();
      #(2 * step);
      ctrl_rst_n = 1'b0;
    endtask

    task automatic release_ctrl_reset();
      #(2 * step);
      ctrl_rst_n = 1'b1;
    endtask

    task automatic wait_core_out_of_reset();
      while (core_in_reset)
        next_cycle();
    endtask

    task automatic wait_ctrl_out_of_reset();
      while (ctrl_in_reset)
        next_cycle();
    endtask

    // common start: both resets, then the lane count and the model
    task automatic bring_up();
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;

      wait_cycles(10);
      fork
        release_core_reset();
        release_ctrl_reset();
      join
      wait_core_out_of_reset();
      wait_ctrl_out_of_reset();
      bench_started = 1'b1;

      axi_read(REG_LANES, data, response, aborted);
      if (aborted || response !== RESP_OKAY || data[31:4] !== '0 || data[3:0] < 4 || data[3:0] > 10) begin
        fail($sformatf("LANES read %h response %b", data, response));
        finish_run();
      end
      lanes = int'(data[3:0]);
      model = new(lanes);
      $display("NOTE lanes %0d", lanes);
    endtask

    // tables and parameters

    function automatic logic [31:0] table_word(int kind, int lane, int word);
      logic [31:0] value;
      for (int k = 0; k < 4; k++) begin
        int bin;
        int layer;
        int byte_value;
        bin = 4 * (word % 32) + k;
        layer = word / 32;
        case (kind)
          TABLE_PEAKED: begin
            byte_value = 200 - 3 * ((bin > 64) ? bin - 64 : 64 - bin);
            byte_value = (byte_value < 0 ? 0 : byte_value) + layer;
            if (lane >= 0 && bin >= 64 && bin < 72)
              byte_value = 10 + 20 * lane + (bin - 64) + layer;
          end
          TABLE_BIN: byte_value = 2 * bin + 1;
          default:   byte_value = int'($urandom_range(255));
        endcase
        value[8 * k +: 8] = 8'(byte_value);
      end
      return value;
    endfunction

    task automatic load_tables(input int kind);
      for (int word = 0; word < 256; word++)
        do_write(TABLE_BROADCAST + 16'(4 * word), table_word(kind, -1, word));
    endtask

    task automatic write_lane_word(input int lane, input int word, input logic [31:0] value);
      do_write(TABLE_BASE + 16'(TABLE_STRIDE * lane) + 16'(4 * word), value);
    endtask

    task automatic program_parameters(input int z [8], input int offset [8], input int speed, input int max_drift,
                                      input int window, input int bonus);
      do_write(REG_MAX_DRIFT, 32'(max_drift));
      do_write(REG_WINDOW, 32'(window));
      do_write(REG_BONUS, 32'(bonus));
      do_write(REG_SPEED, 32'(speed));
      for (int l = 0; l < 8; l++) begin
        do_write(REG_Z_BASE + 16'(4 * l), 32'(z[l]));
        do_write(REG_OFFSET_BASE + 16'(4 * l), 32'(offset[l] & 'hFF));
      end
    endtask

    task automatic program_workload_parameters();
      int z [8];
      int offset [8];
      for (int l = 0; l < 8; l++) begin
        z[l] = 40 + 64 * l;
        offset[l] = (l % 3 - 1) * 4;
      end
      program_parameters(z, offset, 400, 800, 24, 40);
    endtask

    task automatic set_enable(input bit value);
      do_write(REG_ENABLE, {31'd0, value});
    endtask

    task automatic start_workload();
      program_workload_parameters();
      load_tables(TABLE_PEAKED);
      set_enable(1'b1);
      hits_auto = 1'b1;
    endtask

    task automatic disable_and_settle();
      set_enable(1'b0);
      wait_guard_open();
    endtask

    // road tasks

    task automatic wait_accepted(input longint count);
      longint start;
      start = edge_count;
      while (roads_accepted_count < count && edge_count - start < 20000)
        next_cycle();
      if (roads_accepted_count < count)
        fail($sformatf("only %0d of %0d roads accepted", roads_accepted_count, count));
    endtask

    task automatic wait_records();
      longint start;
      start = edge_count;
      while ((pending_index.size() > 0 || road_queue.size() > 0 || road_valid) && edge_count - start < 20000)
        next_cycle();
      if (pending_index.size() > 0 || road_queue.size() > 0 || road_valid)
        fail($sformatf("%0d roads without a record", pending_index.size() + road_queue.size()));
    endtask

    task automatic wait_record(input int index, output bit [255:0] record);
      longint start;
      start = edge_count;
      while (!record_of.exists(index) && edge_count - start < 2000)
        next_cycle();
      if (record_of.exists(index)) begin
        record = record_of[index];
      end else begin
        fail($sformatf("no record for road %0d", index));
        record = '0;
      end
    endtask

    task automatic wait_road_ready();
      longint start;
      start = edge_count;
      next_cycle();
      while (road_ready !== 1'b1 && edge_count - start < 2000)
        next_cycle();
      if (road_ready !== 1'b1)
        fail("road_ready stays low on an idle enabled block");
    endtask

    // at a test point with road_ready high, the road is taken at the next edge
    task automatic road_now(input bit [63:0] road, output int index);
      longint planned;
      if (road_ready !== 1'b1)
        fail("road_now without road_ready");
      road_queue.push_back(road);
      planned = edge_count + 1;
      index = road_index_next;
      next_cycle();
      if (road_fire_edge != planned)
        fail($sformatf("road planned for edge %0d taken at %0d", planned, road_fire_edge));
    endtask

    function automatic void beat_now(bit [31:0] hit0, bit [31:0] hit1 = 32'd0, bit [31:0] hit2 = 32'd0,
                                     bit [31:0] hit3 = 32'd0);
      beat_item_t item;
      item.beat = {hit3, hit2, hit1, hit0};
      item.closes = 1'b0;
      item.tag = 0;
      beat_queue.push_back(item);
    endfunction

    task automatic expect_hit(input string what, input bit [255:0] record, input int layer, input int tube,
                              input int drift, input bit present);
      if ((record_score(record, layer, tube, drift) >= 0) != present) begin
        fail($sformatf("%s: hit layer %0d tube %0d drift %0d %s in the list (%0d entries)", what, layer, tube,
                       drift, present ? "missing" : "present", record_count(record)));
        for (int k = 0; k < record_count(record); k++)
          note($sformatf("entry %0d %s", k, entry_text(record[239 - 30 * k -: 30])));
      end
    endtask

    // the whole list but its sequence number
    task automatic expect_list(input string what, input bit [255:0] record, input int tag, input bit [29:0] entries [$]);
      bit [255:0] expected;
      expected = '0;
      expected[255:248] = 8'(tag);
      expected[247:244] = 4'(entries.size());
      expected[243:240] = record[243:240];
      foreach (entries[k])
        expected[239 - 30 * k -: 30] = entries[k];
      if (record !== expected)
        fail($sformatf("%s: %s", what, record_difference(expected, record)));
    endtask

    task automatic expect_score(input string what, input bit [255:0] record, input int layer, input int tube,
                                input int drift, input int score);
      int found;
      found = record_score(record, layer, tube, drift);
      if (found != score)
        fail($sformatf("%s: hit layer %0d tube %0d drift %0d scores %0d, expected %0d", what, layer, tube, drift,
                       found, score));
    endtask

    // end of a run: drain, then counters and status against the model
    task automatic finish_traffic();
      roads_auto = 1'b0;
      fit_hold = 1'b0;
      fit_ready_percent = 100;
      wait_records();
      hits_auto = 1'b0;
      while (beat_queue.size() > 0)
        next_cycle();
      wait_cycles(8);
      if (model.records_ready() != 0)
        fail($sformatf("%0d expected records never sent", model.records_ready()));
      if (model.roads_accepted != roads_accepted_count)
        fail($sformatf("model counts %0d roads, bench %0d", model.roads_accepted, roads_accepted_count));
      check_counters();
      if (!enable_mirror || roads_accepted_count == 0)
        wait_guard_open();
      else
        wait_cycles(80);
      check_status(0);
    endtask

    // sustained workload
    task automatic test_workload();
      longint first;
      longint last;
      real interval;
      int window;

      bring_up();
      start_workload();
      wait_cycles(40);
      roads_auto = 1'b1;
      fit_ready_percent = 100;

      // a whole number of round-robin turns, so the mean is exact
      wait_accepted(24);
      first = road_index_next - 1;
      window = 8 * lanes;
      last = first + window;
      while (road_index_next <= last) begin
        check_counter(REG_ROADS_ACCEPTED);
        check_counter(REG_HITS_STORED);
      end
      interval = real'(accept_edge_of[last] - accept_edge_of[first]) / real'(window);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE road_interval_cycles %.3f", interval);
      if ((accept_edge_of[last] - accept_edge_of[first]) * lanes > 32 * window)
        fail($sformatf("sustained interval %.3f cycles x %0d lanes exceeds 32", interval, lanes));
      finish_traffic();
    endtask

    // latency of isolated roads and bursts
    task automatic test_latency();
      int burst [3];
      bring_up();
      start_workload();
      hit_gap_percent = 50;
      wait_cycles(60);

      for (int i = 0; i < 6; i++) begin
        road_queue.push_back(generate_road());
        wait_records();
        wait_cycles(10 + i);
      end
      note($sformatf("isolated roads: worst latency %0d", latency_worst));

      burst = '{8, 12, lanes + 3};
      for (int b = 0; b < 3; b++) begin
        for (int i = 0; i < burst[b]; i++)
          road_queue.push_back(generate_road());
        wait_records();
        wait_cycles(60);
      end

      note($sformatf("%0d roads without contention, %0d with (worst %0d)", latency_count, latency_contended,
                     latency_contended_worst));
      $display("FIGURE road_latency_cycles %0d", latency_worst);
      if (latency_count == 0)
        fail("no road measured");
      if (latency_worst > 52)
        fail($sformatf("latency %0d exceeds 52 cycles", latency_worst));
      finish_traffic();
    endtask

    // The first reset flop samples rst_n at edge e and the synchronized reset is low from just
    // after e+1, so the core registers are reset from e+2 on. For a read taken at control edge E
    // whose answer the slave takes from the core at control edge A, the answer is taken normally
    // when e >= A-1, and is lost to the core reset when e <= A-3, which ends the read with SLVERR.
    // A write offered behind the read is taken deep in the reset and is answered with SLVERR.
    task automatic core_reset_under_read(input string what, input logic [15:0] address, input int ahead,
                                         input real offset, input logic [1:0] expected_response,
                                         input logic [31:0] expected_data);
      logic [31:0] data;
      logic [1:0] response;
      logic [1:0] behind_response;
      bit aborted;
      bit behind_aborted;
      longint issued;
      longint read_edge;
      longint behind_edge;

      ready_percent = 100;
      to_control();
      issued = edge_count;
      fork
        axi_read(address, data, response, aborted);
        begin
          wait (ar_fire_edge > issued);
          read_edge = ar_fire_edge;
          drop_reset_pin(1'b1, ahead, offset);
        end
        begin
          wait (ar_fire_edge > issued);
          #(step);
          axi_write(REG_BONUS, 32'h0000_0077, 4'hF, behind_response, behind_aborted);
          behind_edge = aw_fire_edge;
        end
      join
      note($sformatf("%s: read taken at edge %0d, rst_n sampled low at %0d, core reset from %0d", what, read_edge,
                     core_reset_edge - 1, core_reset_edge + 1));
      if (core_reset_edge != read_edge + ahead + (offset > 0.0 ? 2 : 1))
        fail($sformatf("%s: synchronized core reset after edge %0d, expected after %0d", what, core_reset_edge,
                       read_edge + ahead + (offset > 0.0 ? 2 : 1)));
      if (aborted || response !== expected_response || data !== expected_data)
        fail($sformatf("%s: read of %h in the core at the core reset answered %b with %h, expected %b with %h", what,
                       address, response, data, expected_response, expected_data));
      if (behind_edge < core_reset_edge + 3)
        fail($sformatf("%s: write behind the read taken at edge %0d, too close to the core reset", what,
                       behind_edge));
      else if (behind_aborted || behind_response !== RESP_SLVERR)
        fail($sformatf("%s: write taken at edge %0d in the core reset answered %b", what, behind_edge,
                       behind_response));
    endtask

    task automatic wait_edge(input longint edge_number);
      while (edge_count < edge_number)
        next_cycle();
    endtask

    // A read of LANES is raised at a control edge after an idle slave has taken one in the reset,
    // so its handshake edge E is known. rst_n rises so that the core leaves reset at R = E-3, and
    // the read reaches the core, or at R = E-1, and the slave, which sees the core in reset at
    // E-1, answers SLVERR.
    task automatic read_at_core_release(input bit pin_first);
      logic [31:0] data;
      logic [1:0] response;
      logic [1:0] expected_response;
      logic [31:0] expected_data;
      bit aborted;
      longint start;
      longint latency;
      longint planned;
      longint rise_edge;

      ready_percent = 100;
      wait_cycles(8);
      to_control();
      start = edge_count;
      axi_read(REG_LANES, data, response, aborted);
      if (aborted || response !== RESP_SLVERR)
        fail($sformatf("read of LANES in the core reset answered %b", response));
      latency = ar_fire_edge - start;
      wait_cycles(8);
      to_control();
      planned = edge_count + 4 + latency;
      rise_edge = planned - (pin_first ? 5 : 3);
      fork
        begin
          wait_edge(planned - latency);
          axi_read(REG_LANES, data, response, aborted);
        end
        begin
          wait_edge(rise_edge);
          rst_n = 1'b1;
        end
      join
      expected_response = pin_first ? RESP_OKAY : RESP_SLVERR;
      expected_data = pin_first ? 32'(lanes) : 32'd0;
      note($sformatf("read of LANES taken at edge %0d, core reset released after edge %0d", ar_fire_edge,
                     core_release_edge));
      if (ar_fire_edge != planned || core_release_edge != planned - (pin_first ? 3 : 1))
        fail($sformatf("read of LANES taken at edge %0d and core released after %0d, planned %0d and %0d",
                       ar_fire_edge, core_release_edge, planned, planned - (pin_first ? 3 : 1)));
      if (aborted || response !== expected_response || data !== expected_data)
        fail($sformatf("read of LANES taken %0d core edges after the core reset ends answered %b with %h, expected %b with %h",
                       ar_fire_edge - core_release_edge, response, data, expected_response, expected_data));
    endtask

    // waits until the last LANES roads have all landed in their lanes, so every lane holds one
    task automatic reset_with_lanes_full();
      int held;
      longint start;

      start = edge_count;
      do begin
        next_cycle();
        held = 0;
        for (int i = road_index_next - 1; i >= 0 && accept_edge_of[i] >= edge_count - 40; i--)
          if (accept_edge_of[i] <= edge_count - 5)
            held++;
      end while (held < lanes && edge_count - start < 400);
      if (held < lanes)
        fail($sformatf("only %0d lanes hold a road before the core reset", held));
      note($sformatf("core reset with %0d roads in the lanes", held));

      assert_core_reset();
      wait_cycles(4);
      release_core_reset();
      wait_core_out_of_reset();
      to_control();
      check_counters();
      check_status(0);
      program_workload_parameters();
      set_enable(1'b1);
    endtask

    task automatic resume_after_core_reset(input int crossing);
      next_crossing = crossing;
      program_workload_parameters();
      set_enable(1'b1);
      roads_auto = 1'b1;
      fit_hold = 1'b0;
    endtask

    // core reset alone in mid-traffic, with roads queued, hits arriving and the fitter held back
    task automatic test_core_reset();
      logic [31:0] data;
      int first_index;
      bit seen;

      bring_up();
      start_workload();
      roads_auto = 1'b1;
      road_gap_percent = 20;
      fit_ready_percent = 50;
      wait_cycles(100);
      write_layer_mask(32'h0000_003C);
      wait_cycles(50);
      check_counter(REG_HITS_MASKED);
      check_status(-1, 1'b1, 1);

      // Register read in the core with records held at the fitter port. rst_n is sampled low at
      // E+1, just before the slave takes the answer at E+2, so MAX_DRIFT (800) comes back.
      fit_hold = 1'b1;
      wait_cycles(30);
      if (fit_valid !== 1'b1)
        fail("no record waiting at the fitter port before the core reset");
      core_reset_under_read("register read", REG_MAX_DRIFT, 1, -0.3, RESP_OKAY, 32'd800);
      if (core_valid_at_reset[0] !== 1'b1)
        fail("fit_valid fell before the synchronized core reset");
      do_read(REG_ENABLE, data);
      do_write(REG_MAX_DRIFT, 32'h155);
      read_at_core_release(1'b0);
      wait_core_out_of_reset();

      // registers back at reset values, and the front end goes on far from tag zero
      next_crossing = 140;
      fit_hold = 1'b0;
      to_control();
      do_read(REG_MAX_DRIFT, data);
      do_read(REG_LANE_MASK, data);
      do_read(REG_LAYER_MASK, data);
      check_counter(REG_HITS_MASKED);
      do_read(REG_ENABLE, data);
      do_read(REG_BONUS, data);
      do_read(REG_SPEED, data);
      do_read(REG_WINDOW, data);
      check_counter(REG_ROADS_ACCEPTED);
      check_counter(REG_LISTS_SENT);
      check_status(0, 1'b1, 0);
      for (int l = 0; l < 8; l++) begin
        do_read(REG_Z_BASE + 16'(4 * l), data);
        do_read(REG_OFFSET_BASE + 16'(4 * l), data);
      end
      first_index = road_index_next;
      resume_after_core_reset(140);
      fit_ready_percent = 50;
      wait_cycles(200);
      check_counters();
      seen = 1'b0;
      for (int i = first_index; i < road_index_next; i++)
        if (record_of.exists(i) && record_count(record_of[i]) > 0 && int'(record_of[i][255:248]) >= 140)
          seen = 1'b1;
      if (!seen)
        fail("no hit of the crossings from 140 on appears in a list after the core reset");

      // Table read in the core while disabled and idle, roads waiting and the fitter draining. The
      // core answers a table read at E+4. rst_n falls just after E, so the core registers are reset
      // from E+3, the answer is lost and the read ends with SLVERR and data 0.
      fit_hold = 1'b1;
      wait_cycles(40);
      disable_and_settle();
      fit_hold = 1'b0;
      core_reset_under_read("table read", TABLE_BASE + 16'h0C00 + 16'h00A0, 0, 0.01, RESP_SLVERR, 32'd0);
      do_read(REG_ENABLE, data);
      read_at_core_release(1'b1);
      wait_core_out_of_reset();
      to_control();
      do_write(REG_Z_BASE + 16'h000C, 32'h0000_0123);
      do_read(REG_Z_BASE + 16'h000C, data);
      resume_after_core_reset(7);
      wait_cycles(150);

      // The same table read with rst_n falling 0.3 ns before E+4, at which the slave takes the
      // answer, so the word written by the broadcast load comes back.
      fit_hold = 1'b1;
      wait_cycles(40);
      disable_and_settle();
      fit_hold = 1'b0;
      core_reset_under_read("table read answered", TABLE_BASE + 16'h0C00 + 16'h00A0, 4, -0.3, RESP_OKAY,
                            table_word(TABLE_PEAKED, -1, 40));
      wait_cycles(4);
      release_core_reset();
      wait_core_out_of_reset();
      to_control();
      resume_after_core_reset(60);
      wait_cycles(150);

      // a road in every lane, rst_n falling mid-cycle
      reset_with_lanes_full();
      wait_cycles(150);
      finish_traffic();
      if (records_lost == 0)
        note("no record was in flight at the core resets");
    endtask

    // control reset alone in mid-traffic

    task automatic end_ctrl_reset();
      wait_cycles(12);
      to_control();
      release_ctrl_reset();
      wait_ctrl_out_of_reset();
      if (!at_control_point())
        fail("control reset released off a control edge");
      ready_percent = 100;
    endtask

    function automatic void roads_in_core(string what);
      if (last_accept_edge < edge_count - 40)
        fail($sformatf("%s: no road in flight in the core at the control reset", what));
    endfunction

    // a read with ctrl_rst_n falling some edges after the slave takes it, roads in flight
    task automatic read_under_ctrl_reset(input string what, input logic [15:0] address, input int percent,
                                         input int ahead, input real offset, output logic [31:0] data,
                                         output logic [1:0] response, output bit aborted);
      longint issued;

      ready_percent = percent;
      to_control();
      issued = edge_count;
      fork
        axi_read(address, data, response, aborted);
        begin
          wait (ar_fire_edge > issued);
          drop_reset_pin(1'b0, ahead, offset);
          roads_in_core(what);
        end
      join
    endtask

    // The first reset flop samples ctrl_rst_n at control edge c0 and the synchronized reset is low
    // from just after the next control edge c1, so handshakes up to c1 complete and the slave's
    // outputs fall just after c1.

    // A read answered at E+2 and held with rready low, ctrl_rst_n falling 0.3 ns before the core
    // edge E+3: c0 is E+4, rvalid stays high to c1 at E+6 and the read is abandoned.
    task automatic ctrl_reset_holding_read();
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;

      read_under_ctrl_reset("held read", REG_MAX_DRIFT, 0, 3, -0.3, data, response, aborted);
      if (!aborted)
        fail($sformatf("read held with rready low answered %b through the control reset", response));
      if (ctrl_reset_edge != ar_fire_edge + 6)
        fail($sformatf("synchronized control reset after edge %0d, expected after %0d", ctrl_reset_edge,
                       ar_fire_edge + 6));
      if (ctrl_flags_at_reset !== 5'b00001)
        fail($sformatf("control ready/valid %b in the cycle before the control reset closed them, expected rvalid alone",
                       ctrl_flags_at_reset));
      end_ctrl_reset();
    endtask

    // A write answered at E+2 and held until bready rises after c0, ctrl_rst_n falling just after
    // the control edge E+2: c0 is E+4 and the response is taken at c1, E+6.
    task automatic ctrl_reset_taking_write();
      logic [1:0] response;
      bit aborted;
      longint issued;

      ready_percent = 0;
      to_control();
      issued = edge_count;
      fork
        axi_write(REG_ENABLE, 32'd1, 4'hF, response, aborted);
        begin
          wait (aw_fire_edge > issued);
          drop_reset_pin(1'b0, 2, 0.01);
          roads_in_core("write response");
          next_cycle();
          next_cycle();
          #(0.01);
          axi_bready = 1'b1;
        end
      join
      if (aborted || response !== RESP_OKAY)
        fail($sformatf("write response at the edge that closes the slave: aborted %b, response %b", aborted, response));
      if (b_fire_edge != aw_fire_edge + 6 || ctrl_reset_edge != b_fire_edge)
        fail($sformatf("write response taken at edge %0d, control reset after edge %0d, both expected at %0d",
                       b_fire_edge, ctrl_reset_edge, aw_fire_edge + 6));
      end_ctrl_reset();
    endtask

    // A read of HITS_STORED is taken at control edge E = c0, with ctrl_rst_n falling 0.3 ns before
    // it while arready is high. The core's answer would reach the port after c1, so the read is
    // abandoned, and the read after the reset gets its own answer.
    task automatic ctrl_reset_at_handshake();
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;
      longint issued;

      ready_percent = 100;
      to_control();
      issued = edge_count;
      fork
        axi_read(REG_HITS_STORED, data, response, aborted);
        begin
          wait (axi_arready === 1'b1);
          issued = edge_count;
          drop_reset_pin(1'b0, 2, -0.3);
          roads_in_core("read at handshake");
        end
      join
      if (ar_fire_edge != issued + 2 || ctrl_reset_edge != issued + 4)
        fail($sformatf("read taken at edge %0d and control reset after %0d, expected %0d and %0d", ar_fire_edge,
                       ctrl_reset_edge, issued + 2, issued + 4));
      if (!aborted)
        fail($sformatf("read taken as ctrl_rst_n was sampled low answered %b", response));
      end_ctrl_reset();
      do_read(REG_MAX_DRIFT, data);
      if (data !== 32'd800)
        fail($sformatf("read of MAX_DRIFT after an abandoned read returned %h", data));
    endtask

    // A read of LANES answered at E+2 with rready high, ctrl_rst_n falling just after the core
    // edge E+1: c0 is E+2 and the answer is taken at c1, E+4.
    task automatic ctrl_reset_answer_at_close();
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;

      read_under_ctrl_reset("read answered at c1", REG_LANES, 100, 1, 0.01, data, response, aborted);
      if (aborted || response !== RESP_OKAY || data !== 32'(lanes))
        fail($sformatf("read of LANES answered at the edge that closes the slave: aborted %b, response %b with %h",
                       aborted, response, data));
      if (r_fire_edge != ar_fire_edge + 4 || ctrl_reset_edge != r_fire_edge)
        fail($sformatf("read answer taken at edge %0d, control reset after edge %0d, both expected at %0d",
                       r_fire_edge, ctrl_reset_edge, ar_fire_edge + 4));
      end_ctrl_reset();
    endtask

    // A write and a read are offered as ctrl_rst_n rises. The slave is still reset at the second
    // control edge after the rise, so its ready can first be high in the control cycle after that
    // edge, and the write goes first.
    task automatic access_at_release();
      longint release_edge;
      logic [31:0] data;

      to_control();
      assert_ctrl_reset();
      wait_cycles(8);
      to_control();
      release_edge = edge_count + 4;
      fork
        release_ctrl_reset();
        do_write(REG_ENABLE, 32'd1);
        do_read(REG_SPEED, data);
      join
      if (aw_fire_edge != release_edge + 4)
        fail($sformatf("write offered at the control reset release taken at edge %0d, expected %0d", aw_fire_edge,
                       release_edge + 4));
      if (ar_fire_edge <= aw_fire_edge)
        fail("read offered at the control reset release served before the write");
    endtask

    task automatic test_ctrl_reset();
      logic [31:0] data;
      bring_up();
      start_workload();
      roads_auto = 1'b1;
      fit_ready_percent = 70;
      wait_cycles(100);

      ctrl_reset_holding_read();
      do_read(REG_ENABLE, data);
      ctrl_reset_taking_write();
      do_read(REG_SPEED, data);
      ctrl_reset_at_handshake();
      ctrl_reset_answer_at_close();
      check_counter(REG_ROADS_ACCEPTED);
      check_counters();
      access_at_release();
      wait_cycles(100);
      finish_traffic();
    endtask

    // fitter held until 256 roads are outstanding
    task automatic test_backpressure();
      longint full_edge;
      bring_up();
      start_workload();
      hit_gap_percent = 30;
      fit_hold = 1'b1;
      wait_cycles(30);
      roads_auto = 1'b1;

      wait_accepted(256);
      full_edge = edge_count;
      for (int i = 0; i < 150; i++) begin
        next_cycle();
        if (road_ready !== 1'b0)
          fail($sformatf("road_ready %b with 256 roads outstanding", road_ready));
      end
      if (roads_accepted_count != 256)
        fail($sformatf("%0d roads accepted with the fitter held", roads_accepted_count));
      check_status(0);

      fit_hold = 1'b0;
      fit_ready_percent = 45;
      wait_accepted(300);
      note($sformatf("released at edge %0d, %0d records so far", full_edge, lists_sent_count));
      finish_traffic();
    endtask

    // hit store corner cases with exact edge timing
    task automatic test_hit_store();
      int windows [8];
      int index;
      bit [255:0] record;
      int tag;

      bring_up();
      begin
        int z [8];
        int offset [8];
        for (int l = 0; l < 8; l++) begin
          z[l] = 0;
          offset[l] = 0;
        end
        program_parameters(z, offset, 0, 500, 10, 7);
      end
      load_tables(TABLE_BIN);
      set_enable(1'b1);
      for (int l = 0; l < 8; l++)
        windows[l] = 0;

      // the first hit after reset sets the newest tag
      tag = 8'h30;
      beat_now(make_hit(2, 20, 11, tag), make_hit(0, 3, 12, tag), 32'd0, make_hit(5, 40, 13, tag));
      next_cycle();
      beat_now(make_hit(2, 21, 14, tag), 32'd0, 32'd0, 32'd0);
      next_cycle();
      // third hit for one word, and one layer twice in a beat (lower kept)
      beat_now(make_hit(2, 20, 15, tag), make_hit(1, 24, 16, tag), make_hit(1, 25, 17, tag), 32'd0);
      next_cycle();
      beat_now(make_hit(6, 14, 18, tag), make_hit(6, 15, 19, tag), make_hit(6, 16, 20, tag), make_hit(6, 17, 21, tag));
      wait_cycles(4);
      windows[2] = 2;
      windows[0] = 1;
      windows[5] = 4;
      windows[1] = 4;
      windows[6] = 7;
      wait_road_ready();
      road_now(make_road(tag, 16 * 20, 0, windows), index);
      wait_record(index, record);
      expect_hit("third hit", record, 2, 20, 11, 1'b1);
      expect_hit("third hit", record, 2, 21, 14, 1'b1);
      expect_hit("third hit", record, 2, 20, 15, 1'b0);
      expect_hit("same layer", record, 1, 24, 16, 1'b1);
      expect_hit("same layer", record, 1, 25, 17, 1'b0);
      expect_hit("same layer", record, 6, 14, 18, 1'b1);
      expect_hit("same layer", record, 6, 15, 19, 1'b0);
      check_counters();

      // stale and not yet arrived
      beat_now(make_hit(0, 50, 30, 8'h40), 32'd0, 32'd0, 32'd0);
      next_cycle();
      beat_now(make_hit(3, 50, 31, 8'h31), make_hit(4, 50, 32, 8'h30), make_hit(5, 50, 33, 8'h40 + 8'd200), 32'd0);
      wait_cycles(4);
      for (int l = 0; l < 8; l++)
        windows[l] = bucket_of(50);
      wait_road_ready();
      road_now(make_road(8'h31, 16 * 50, 0, windows), index);
      wait_record(index, record);
      expect_hit("tag 15 behind", record, 3, 50, 31, 1'b1);
      wait_road_ready();
      road_now(make_road(8'h30, 16 * 50, 0, windows), index);
      wait_record(index, record);
      expect_hit("tag 16 behind", record, 4, 50, 32, 1'b0);
      if (record_count(record) != 0)
        fail("road 16 behind the newest tag has entries");
      wait_road_ready();
      road_now(make_road(8'h41, 16 * 50, 0, windows), index);
      wait_record(index, record);
      if (record_count(record) != 0)
        fail("road for a crossing not yet seen has entries");
      check_counters();

      // a fetch meets a write of the same word, word A at a+1 and word B at a+2
      tag = 8'h41;
      beat_now(make_hit(3, 10, 40, tag), make_hit(4, 12, 41, tag), 32'd0, 32'd0);
      wait_cycles(4);
      for (int l = 0; l < 8; l++)
        windows[l] = 0;
      windows[3] = 5;
      windows[4] = 5;
      wait_road_ready();
      beat_now(make_hit(3, 11, 42, tag), 32'd0, 32'd0, 32'd0);
      next_cycle();
      beat_now(make_hit(4, 13, 43, tag), 32'd0, 32'd0, 32'd0);
      road_now(make_road(tag, 16 * 10, 0, windows), index);
      wait_record(index, record);
      expect_hit("word A written at its read", record, 3, 10, 40, 1'b1);
      expect_hit("word A written at its read", record, 3, 11, 42, 1'b0);
      expect_hit("word B written at its read", record, 4, 12, 41, 1'b1);
      expect_hit("word B written at its read", record, 4, 13, 43, 1'b0);
      wait_road_ready();
      road_now(make_road(tag, 16 * 10 + 1, 0, windows), index);
      wait_record(index, record);
      expect_hit("later road", record, 3, 11, 42, 1'b1);
      expect_hit("later road", record, 4, 13, 43, 1'b1);

      // the same with the crossing 16 later taking the slot
      wait_road_ready();
      beat_now(make_hit(3, 10, 44, tag + 16), make_hit(2, 0, 45, tag), 32'd0, 32'd0);
      next_cycle();
      road_now(make_road(tag, 16 * 10 + 2, 0, windows), index);
      wait_record(index, record);
      expect_hit("slot taken by tag+16, written way", record, 3, 10, 40, 1'b0);
      expect_hit("slot taken by tag+16, other way", record, 3, 11, 42, 1'b1);
      expect_hit("slot taken by tag+16, new hit", record, 3, 10, 44, 1'b0);
      expect_hit("slot taken by tag+16, word B", record, 4, 12, 41, 1'b0);

      tag = tag + 16;
      beat_now(make_hit(4, 12, 46, tag), 32'd0, 32'd0, 32'd0);
      next_cycle();
      beat_now(make_hit(4, 13, 47, tag), 32'd0, 32'd0, 32'd0);
      wait_cycles(4);
      wait_road_ready();
      beat_now(make_hit(4, 12, 48, tag + 16), 32'd0, 32'd0, 32'd0);
      road_now(make_road(tag, 16 * 10, 0, windows), index);
      wait_record(index, record);
      expect_hit("word B slot taken by tag+16, written way", record, 4, 12, 46, 1'b0);
      expect_hit("word B slot taken by tag+16, other way", record, 4, 13, 47, 1'b1);
      check_counters();

      // one layer silent for more than 256 crossings, then the wrapped tag
      tag = tag + 16 + 3;
      beat_now(make_hit(6, 50, 60, tag), make_hit(0, 50, 61, tag), 32'd0, 32'd0);
      next_cycle();
      begin
        int position;
        position = tag;
        for (int i = 0; i < 19; i++) begin
          position = position + ((i == 4) ? 20 : 13);
          beat_now(make_hit(0, 50, 62, position & 255), 32'd0, 32'd0, 32'd0);
          next_cycle();
        end
        position = tag + 256;
        beat_now(make_hit(1, 50, 63, position & 255), make_hit(7, 50, 64, position & 255), 32'd0, 32'd0);
        wait_cycles(4);
      end
      for (int l = 0; l < 8; l++)
        windows[l] = bucket_of(50);
      wait_road_ready();
      road_now(make_road(tag, 16 * 50, 0, windows), index);
      wait_record(index, record);
      expect_hit("wrapped tag, silent layer", record, 6, 50, 60, 1'b0);
      expect_hit("wrapped tag, silent layer", record, 0, 50, 61, 1'b0);
      expect_hit("wrapped tag, fresh hit", record, 1, 50, 63, 1'b1);
      check_counters();

      layer_mask_hits(tag + 1);
      counter_edges(tag + 10);
      masked_flag_edges(tag + 70);
      stale_boundaries();
      finish_traffic();
    endtask

    // A read shows a counter's value at one core edge of its window, which the pins do not tell.
    // For each counter of the hit port, and for the masked flag, the bench finds the latest beat
    // that a read shows, moving one beat over offsets from a read's handshake. The three counters
    // and the flag show a beat at the same edge, so the offsets must agree. This rests on the core
    // taking each of these reads at the same edge after its handshake, which the specification does
    // not state. A mask write clears the flag ahead of each of its trials, once the beat of the
    // trial before has been counted.
    task automatic counter_edges(input int tag);
      int addresses [4];
      int latest [4];
      longint latency;
      longint start;
      longint planned;
      longint expected;
      longint value;
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;
      bit shown;
      int trial;

      addresses = '{REG_HITS_STORED, REG_HITS_DROPPED, REG_HITS_MASKED, REG_STATUS};
      write_layer_mask(32'h0000_00F7);
      to_control();
      start = edge_count;
      axi_read(REG_HITS_STORED, data, response, aborted);
      latency = ar_fire_edge - start;

      trial = 0;
      for (int c = 0; c < 4; c++) begin
        latest[c] = -100;
        for (int offset = -6; offset <= 6; offset++) begin
          wait_cycles(8);
          if (c == 3) begin
            write_layer_mask(32'h0000_00F7);
            wait_cycles(8);
          end
          to_control();
          expected = (c == 0) ? model.hits_stored : (c == 1) ? model.hits_dropped : (c == 2) ? model.hits_masked : 0;
          start = edge_count + 8;
          planned = start + latency;
          fork
            begin
              wait_edge(start);
              axi_read(16'(addresses[c]), data, response, aborted);
            end
            begin
              wait_edge(planned + offset - 1);
              beat_now(make_hit(0, 4, 300, tag + trial), make_hit(0, 5, 301, tag + trial),
                       make_hit(3, 4, 302, tag + trial));
            end
          join
          trial++;
          if (aborted || response !== RESP_OKAY || ar_fire_edge != planned)
            fail($sformatf("read of %h planned for edge %0d taken at %0d, answered %b", addresses[c], planned,
                           ar_fire_edge, response));
          value = (c == 3) ? longint'(data[1]) : longint'(data);
          shown = value == expected + 1;
          if (!shown && value != expected)
            fail($sformatf("read of %h reads %0d, expected %0d or %0d", addresses[c], value, expected, expected + 1));
          if (shown && latest[c] != offset - 1 && offset > -6)
            fail($sformatf("read of %h shows a beat sampled %0d edges after its handshake but not the one before",
                           addresses[c], offset));
          if (shown)
            latest[c] = offset;
        end
        if (latest[c] < -6 || latest[c] >= 6)
          fail($sformatf("offsets -6 to 6 do not bracket the latest beat that a read of %h shows", addresses[c]));
      end
      note($sformatf("latest beat shown by reads of HITS_STORED, HITS_DROPPED, HITS_MASKED and the masked flag: %0d, %0d, %0d, %0d",
                     latest[0], latest[1], latest[2], latest[3]));
      if (latest[1] != latest[0] || latest[2] != latest[0] || latest[3] != latest[0])
        fail("HITS_STORED, HITS_DROPPED, HITS_MASKED and the masked flag show a beat at different edges");
      write_layer_mask(32'h0000_00FF);
      check_counters();
    endtask

    // four roads over buckets 0 to 7 of one crossing, whose records the model checks
    task automatic roads_over_buckets(input int tag);
      int windows [8];
      for (int w = 0; w < 8; w += 2) begin
        for (int l = 0; l < 8; l++)
          windows[l] = w;
        road_queue.push_back(make_road(tag, 16 * (2 * w + 2), 0, windows));
      end
      wait_records();
    endtask

    // one layer masked, several, none and all again, then changes while hits arrive
    task automatic layer_mask_hits(input int tag);
      int windows [8];
      bit [255:0] record;

      masked_beat("layer 3 masked, twice in the beat", 32'h0000_00F7, 2, 0, 2,
                  make_hit(3, 8, 50, tag), make_hit(0, 8, 51, tag), make_hit(3, 9, 52, tag), make_hit(5, 8, 53, tag));
      masked_beat("layers 0, 2, 5 and 7 masked", 32'hFFFF_FF5A, 1, 0, 3,
                  make_hit(0, 10, 54, tag), make_hit(1, 10, 55, tag), make_hit(2, 10, 56, tag), make_hit(7, 10, 57, tag));
      masked_beat("masked hit beside a pair in one layer", 32'h0000_005A, 2, 1, 1,
                  make_hit(4, 10, 58, tag), make_hit(4, 11, 59, tag), make_hit(6, 10, 60, tag), make_hit(5, 10, 61, tag));
      masked_beat("masked hit 40 crossings ahead", 32'h0000_005A, 1, 0, 1,
                  make_hit(2, 11, 62, tag + 40), make_hit(1, 11, 63, tag));
      masked_beat("every layer masked", 32'h0000_0000, 0, 0, 4,
                  make_hit(1, 8, 64, tag), make_hit(3, 10, 65, tag), make_hit(4, 8, 66, tag), make_hit(6, 8, 67, tag));
      masked_beat("hit with bit 31 clear", 32'h0000_0000, 0, 0, 1,
                  make_hit(0, 9, 68, tag) & 32'h7FFF_FFFF, make_hit(6, 11, 69, tag));
      masked_beat("hit with bit 31 clear alone", 32'h0000_0000, 0, 0, 0, make_hit(2, 30, 72, tag) & 32'h7FFF_FFFF,
                  32'd0);
      masked_beat("enabled layers alone", 32'h0000_00F7, 2, 0, 0, make_hit(0, 30, 73, tag), make_hit(1, 30, 74, tag));
      masked_beat("every layer enabled again", 32'h0000_00FF, 2, 0, 0,
                  make_hit(3, 11, 70, tag), make_hit(2, 11, 71, tag));

      // the eight hits stored fill the list of a road over tubes 8 to 11
      windows = '{4, 4, 4, 4, 4, 4, 4, 4};
      scoring_road(tag, 16 * 10, 0, windows, record);
      expect_hit("masked layer 3", record, 3, 8, 50, 1'b0);
      expect_hit("enabled layer 0", record, 0, 8, 51, 1'b1);
      expect_hit("masked layer 0", record, 0, 10, 54, 1'b0);
      expect_hit("enabled layer 1", record, 1, 10, 55, 1'b1);
      expect_hit("pair in one layer", record, 4, 11, 59, 1'b0);
      expect_hit("masked hit far ahead", record, 2, 11, 62, 1'b0);
      expect_hit("beside a masked hit far ahead", record, 1, 11, 63, 1'b1);
      expect_hit("every layer masked", record, 4, 8, 66, 1'b0);
      expect_hit("layer 3 enabled again", record, 3, 11, 70, 1'b1);
      if (record_count(record) != 8)
        fail($sformatf("road over the masked beats: %0d entries, expected 8", record_count(record)));

      // layer 4 masked and enabled again while beats arrive at every edge
      for (int change = 0; change < 2; change++) begin
        layer_mask_in_traffic(change == 0 ? "layer 4 masked in traffic" : "layer 4 enabled in traffic",
                              change == 0 ? 32'h0000_00EF : 32'h0000_00FF, 4, tag + 2 + 3 * change);
        for (int t = 0; t < 3; t++)
          roads_over_buckets(tag + 2 + 3 * change + t);
      end
      check_counters();
    endtask

    // fill bits

    // three hits for every word of one crossing slot in all eight layers
    function automatic void fill_crossing(int tag, int drift);
      bit [31:0] hits [4];
      for (int bucket = 0; bucket < 8; bucket++)
        for (int copy = 0; copy < 3; copy++)
          for (int half = 0; half < 2; half++) begin
            for (int i = 0; i < 4; i++)
              hits[i] = make_hit(4 * half + i, 16 * copy + 2 * bucket + (i & 1), drift + copy, tag);
            push_beat(hits, 1'b0, tag);
          end
    endfunction

    // stored, dropped and masked, once the beats queued have taken effect
    task automatic read_hit_counts(output longint counts [3]);
      logic [31:0] data;
      while (beat_queue.size() > 0)
        next_cycle();
      wait_cycles(4);
      to_control();
      do_read(REG_HITS_STORED, data, 1'b0);
      counts[0] = longint'(data);
      do_read(REG_HITS_DROPPED, data, 1'b0);
      counts[1] = longint'(data);
      do_read(REG_HITS_MASKED, data, 1'b0);
      counts[2] = longint'(data);
    endtask

    function automatic void compare_hit_counts(string what, longint counts [3], longint stored, longint dropped,
                                               longint masked);
      if (counts[0] != stored)
        fail($sformatf("%s: HITS_STORED %0d, expected %0d", what, counts[0], stored));
      if (counts[1] != dropped)
        fail($sformatf("%s: HITS_DROPPED %0d, expected %0d", what, counts[1], dropped));
      if (counts[2] != masked)
        fail($sformatf("%s: HITS_MASKED %0d, expected %0d", what, counts[2], masked));
    endfunction

    task automatic expect_hit_counts(input string what, input longint stored, input longint dropped,
                                     input longint masked = 0);
      longint counts [3];
      read_hit_counts(counts);
      compare_hit_counts(what, counts, stored, dropped, masked);
      check_counters();
    endtask

    // with the hit port paused around the write, every beat is clear of its window
    task automatic write_layer_mask(input logic [31:0] value);
      bit paused;
      paused = hits_paused;
      hits_paused = 1'b1;
      do_write(REG_LAYER_MASK, value);
      hits_paused = paused;
    endtask

    // one beat under a new mask, its counts checked as increments
    task automatic masked_beat(input string what, input logic [31:0] mask, input longint stored,
                               input longint dropped, input longint masked, input bit [31:0] hit0,
                               input bit [31:0] hit1, input bit [31:0] hit2 = 32'd0,
                               input bit [31:0] hit3 = 32'd0);
      longint earlier [3];
      longint later [3];
      read_hit_counts(earlier);
      write_layer_mask(mask);
      beat_now(hit0, hit1, hit2, hit3);
      read_hit_counts(later);
      compare_hit_counts(what, later, earlier[0] + stored, earlier[1] + dropped, earlier[2] + masked);
      check_counters();
      check_status(0, 1'b1, masked > 0, what);
    endtask

    // The write's edge x is not seen at the pins. The core carries out an access at a core edge
    // between its handshake and its response that is not a control edge, so each such edge is
    // tried on a copy of the model, and exactly one must give the counts read back. Beats run at
    // every edge across the window, each with a hit of the layer that changes, so no two edges
    // give the same counts. The model is held meanwhile, so the copies start before the window.
    // Either way the flag is set after the write, by the beats after x that the new value masks
    // or by the beats of x-2 to x that the old value masked.
    task automatic layer_mask_in_traffic(input string what, input logic [31:0] value, input int layer,
                                         input int tag);
      longint counts [3];
      longint first_beat;
      longint last_beat;
      logic [1:0] response;
      bit aborted;
      hsel_model held;
      hsel_model chosen;
      longint chosen_edge;
      int explaining;
      string tried;

      wait_cycles(4);
      model_held = 1'b1;
      held = model;
      first_beat = edge_count + 1;
      for (int k = 0; k < 24; k++) begin
        beat_now(make_hit(layer, 2 * (k % 8), 100 + k, tag + k / 8),
                 make_hit(layer ^ 1, 2 * (k % 8) + 1, 200 + k, tag + k / 8));
      end
      next_cycle();
      axi_write(REG_LAYER_MASK, value, 4'hF, response, aborted);
      if (aborted || response !== RESP_OKAY)
        fail($sformatf("%s: LAYER_MASK write in traffic answered %b", what, response));
      last_beat = first_beat + 23;
      note($sformatf("%s: beats %0d to %0d, handshake at %0d, response at %0d", what, first_beat, last_beat,
                     aw_fire_edge, b_fire_edge));
      if (first_beat > aw_fire_edge || last_beat <= b_fire_edge)
        fail($sformatf("%s: beats %0d to %0d do not span the write, %0d to %0d", what, first_beat, last_beat,
                       aw_fire_edge, b_fire_edge));
      read_hit_counts(counts);

      explaining = 0;
      chosen = null;
      tried = "";
      for (longint x = aw_fire_edge + 1; x < b_fire_edge; x += 2) begin
        hsel_model candidate;
        candidate = held.copy();
        candidate.layer_mask_write(x, value);
        candidate.advance(edge_count);
        tried = {tried, $sformatf(" x=%0d:%0d/%0d/%0d", x, candidate.hits_stored, candidate.hits_dropped,
                                  candidate.hits_masked)};
        if (candidate.hits_stored == counts[0] && candidate.hits_dropped == counts[1] &&
            candidate.hits_masked == counts[2]) begin
          explaining++;
          chosen = candidate;
          chosen_edge = x;
        end
      end
      if (explaining == 1) begin
        note($sformatf("%s: counts %0d/%0d/%0d explained by a write at edge %0d alone", what, counts[0], counts[1],
                       counts[2], chosen_edge));
        if (mask_write_delay >= 0 && chosen_edge - aw_fire_edge != mask_write_delay)
          fail($sformatf("%s: write carried out %0d edges after its handshake, %0d before", what,
                         chosen_edge - aw_fire_edge, mask_write_delay));
        mask_write_delay = chosen_edge - aw_fire_edge;
      end
      if (explaining != 1) begin
        fail($sformatf("%s: %0d write edges explain stored/dropped/masked %0d/%0d/%0d, tried%s", what, explaining,
                       counts[0], counts[1], counts[2], tried));
        chosen = held;
        chosen.layer_mask_write(b_fire_edge - 1, value);
        chosen.advance(edge_count);
      end
      model = chosen;
      model_held = 1'b0;
      check_counters();
      check_status(0, 1'b1, 1, what);
    endtask

    // masked flag

    // Layer 5 is masked and the flag set by one of its hits, with no read since.
    task automatic set_masked_flag(input int tag);
      write_layer_mask(32'h0000_00DF);
      beat_now(make_hit(5, 20, 400, tag));
      wait_cycles(6);
    endtask

    // A LAYER_MASK write handshaken at a planned edge, with one beat for each hit given sampled
    // from edge first_beat on. The model is held meanwhile and then told of the write at the
    // distance after its handshake that the writes in traffic found.
    task automatic planned_mask_write(input logic [31:0] value, input longint latency, input longint lead,
                                      input bit [31:0] hits [$], output longint write_edge,
                                      output longint first_beat);
      longint start;
      logic [1:0] response;
      bit aborted;

      to_control();
      start = edge_count + 8;
      write_edge = start + latency + mask_write_delay;
      first_beat = write_edge + lead;
      model_held = 1'b1;
      fork
        begin
          wait_edge(start);
          axi_write(REG_LAYER_MASK, value, 4'hF, response, aborted);
        end
        begin
          wait_edge(first_beat - 1);
          foreach (hits[i])
            beat_now(hits[i]);
        end
      join
      if (aborted || response !== RESP_OKAY || aw_fire_edge != start + latency)
        fail($sformatf("LAYER_MASK write planned for edge %0d taken at %0d, answered %b", start + latency,
                       aw_fire_edge, response));
      model.layer_mask_write(write_edge, value);
      model_held = 1'b0;
    endtask

    // One beat with a hit of layer 5 is sampled at an offset from the edge x of a write. The beat
    // is masked if it is judged with the old value or the new value masks layer 5 too, so its
    // count checks where x lies, and the flag shows whether it was counted after x.
    task automatic flag_beside_write(input logic [31:0] value, input int offset, input int tag,
                                     input longint latency);
      longint earlier [3];
      longint later [3];
      longint write_edge;
      longint sample_edge;
      bit masked;
      string what;

      what = $sformatf("write of %h with a layer 5 hit sampled at x%0d", value[7:0], offset);
      set_masked_flag(tag);
      read_hit_counts(earlier);
      check_status(0, 1'b1, 1, what);
      planned_mask_write(value, latency, offset, '{make_hit(5, 22, 401, tag)}, write_edge, sample_edge);
      masked = sample_edge <= write_edge || !value[5];
      read_hit_counts(later);
      if (later[2] - earlier[2] != longint'(masked))
        fail($sformatf("%s: %0d masked, expected %0d", what, later[2] - earlier[2], masked));
      check_counters();
      check_status(0, 1'b1, masked && sample_edge + 3 > write_edge, what);
    endtask

    // The flag is set by a hit of layer 5 before each LAYER_MASK write. A write with beats around
    // its edge x is planned on the write being carried out at the same distance after its
    // handshake as the writes in traffic, which the specification does not state, and the beats'
    // counts check it.
    task automatic masked_flag_edges(input int tag);
      longint latency;
      longint start;
      longint earlier [3];
      longint later [3];
      longint write_edge;
      longint first_beat;
      longint first_handshake;
      longint read_edge;
      bit [31:0] hits [$];

      if (mask_write_delay < 0)
        fail("no LAYER_MASK write in traffic has been placed");
      to_control();
      start = edge_count;
      write_layer_mask(32'h0000_00FF);
      latency = aw_fire_edge - start;

      // set, held over unmasked beats, and kept by refused writes
      set_masked_flag(tag);
      beat_now(make_hit(0, 30, 402, tag), make_hit(1, 30, 403, tag));
      beat_now(make_hit(2, 30, 404, tag), make_hit(5, 30, 405, tag) & 32'h7FFF_FFFF);
      wait_cycles(6);
      check_status(0, 1'b1, 1, "flag over unmasked beats");
      do_write(REG_STATUS, 32'h0000_0000);
      check_status(0, 1'b1, 1, "flag after a write to STATUS");
      do_write(REG_LAYER_MASK, 32'h0000_00DF, 4'b0111);
      check_status(0, 1'b1, 1, "flag after a LAYER_MASK write with a partial strobe");

      // beats around the write, with a new value and with the same one
      for (int offset = -4; offset <= 1; offset++)
        flag_beside_write(32'h0000_00FF, offset, tag, latency);
      flag_beside_write(32'h0000_00DF, -3, tag, latency);
      flag_beside_write(32'h0000_00DF, -2, tag, latency);
      flag_beside_write(32'h0000_00DF, 1, tag, latency);

      // Beats sampled at x-6 to x have masked hits, and those of x-2 to x set the flag again. A
      // second write of the same value, issued at the first response, clears it.
      set_masked_flag(tag);
      read_hit_counts(earlier);
      for (int k = 0; k < 7; k++)
        hits.push_back(make_hit(5, 24, 410 + k, tag));
      planned_mask_write(32'h0000_00FF, latency, -6, hits, write_edge, first_beat);
      first_handshake = aw_fire_edge;
      do_write(REG_LAYER_MASK, 32'h0000_00FF);
      note($sformatf("second LAYER_MASK write taken %0d core edges after the first", aw_fire_edge - first_handshake));
      if (aw_fire_edge - first_handshake < 4)
        fail($sformatf("second LAYER_MASK write taken %0d core edges after the first, expected 4 or more",
                       aw_fire_edge - first_handshake));
      read_hit_counts(later);
      if (later[2] - earlier[2] != 7)
        fail($sformatf("beats of x-6 to x: %0d masked, expected 7", later[2] - earlier[2]));
      check_counters();
      check_status(0, 1'b1, 0, "flag after a second write");

      // With a write served last, a STATUS read presented together with a LAYER_MASK write goes
      // first and shows the flag from before the write.
      set_masked_flag(tag);
      fork
        do_write(REG_LAYER_MASK, 32'h0000_00DF);
        begin
          check_status(0, 1'b1, 1, "read presented with a LAYER_MASK write");
          read_edge = ar_fire_edge;
        end
      join
      if (read_edge > aw_fire_edge)
        fail("STATUS read presented together with a LAYER_MASK write served after it");
      check_status(0, 1'b1, 0, "read after a LAYER_MASK write");
      write_layer_mask(32'h0000_00FF);
    endtask

    // Each word takes two hits and drops the third, so a fill bit that is stuck or left set by a
    // slot entry moves a count. The store is filled three times: fresh from the reset, with the
    // slots entered one crossing at a time, and after a jump that enters all 16 at once.
    task automatic fill_store_three_times();
      int gap;
      gap = hit_gap_percent;
      hit_gap_percent = 0;

      for (int offset = 15; offset >= 0; offset--)
        fill_crossing(8'h20 + offset, 100);
      expect_hit_counts("store filled after the reset", 2048, 1024);

      for (int offset = 0; offset < 16; offset++)
        fill_crossing(8'h30 + offset, 200);
      expect_hit_counts("slots entered one at a time", 4096, 2048);

      for (int offset = 15; offset >= 0; offset--)
        fill_crossing(8'h50 + offset, 300);
      expect_hit_counts("all slots entered by a jump of 32", 6144, 3072);
      hit_gap_percent = gap;
    endtask

    // test mode

    task automatic move_reset_pin(input bit core, input bit value);
      if (core) begin
        core_pin_time = $realtime;
        rst_n = value;
      end else begin
        ctrl_pin_time = $realtime;
        ctrl_rst_n = value;
      end
      note($sformatf("%s %s %.3f ns after the edge in test mode", core ? "rst_n" : "ctrl_rst_n",
                     value ? "rises" : "falls", $realtime - edge_time));
    endtask

    task automatic wait_ready_and_record();
      longint start;
      start = edge_count;
      while ((road_ready !== 1'b1 || fit_valid !== 1'b1) && edge_count - start < 400)
        next_cycle();
      if (road_ready !== 1'b1 || fit_valid !== 1'b1)
        fail("road_ready and fit_valid never high together before the reset");
    endtask

    // test_mode is static, so the whole run is in test mode with scan_en low
    task automatic test_mode_reset();
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;

      test_mode = 1'b1;
      bring_up();

      // The fill bits are checked here, fresh from the reset, since the bench allows no run of
      // their own. Test mode with scan_en low stores hits as in the functional mode.
      fill_store_three_times();
      next_crossing = 8'h60;
      start_workload();
      roads_auto = 1'b1;
      wait_cycles(150);

      // a record held at the fitter port and an idle lane waiting
      roads_auto = 1'b0;
      hits_auto = 1'b0;
      fit_hold = 1'b1;
      wait_ready_and_record();

      // Both outputs are gated by the pin itself, so they fall before the next edge, where the
      // synchronizer would hold them until the second edge after it.
      #(2 * step);
      move_reset_pin(1'b1, 1'b0);
      #(0.5 * step);
      if (road_ready !== 1'b0 || fit_valid !== 1'b0)
        fail($sformatf("road_ready %b fit_valid %b after rst_n fell in test mode, expected both low before the edge",
                       road_ready, fit_valid));
      wait_cycles(5);

      // The first edge after the pin rises runs normally, so beats sampled there and at the next
      // two edges are all stored. Behind a synchronizer the first two would be lost to the reset.
      #(2 * step);
      move_reset_pin(1'b1, 1'b1);
      hit_data = {96'd0, make_hit(0, 10, 100, 8'h50)};
      hit_valid = 1'b1;
      beat_now(make_hit(1, 20, 101, 8'h50));
      beat_now(make_hit(2, 30, 102, 8'h51));
      wait_cycles(8);
      to_control();
      do_read(REG_ENABLE, data);
      expect_hit_counts("beats from the first edge after the release", 3, 0);

      // the control pin closes a held read answer in the same way
      ready_percent = 0;
      fork
        axi_read(REG_MAX_DRIFT, data, response, aborted);
        begin
          wait (axi_rvalid === 1'b1);
          @(posedge clk);
          #(3 * step);
          move_reset_pin(1'b0, 1'b0);
          #(0.5 * step);
          if (axi_rvalid !== 1'b0)
            fail("axi_rvalid still high after ctrl_rst_n fell in test mode, expected low before the next edge");
        end
      join
      if (!aborted)
        fail($sformatf("read held with rready low answered %b through the control reset", response));
      end_ctrl_reset();

      fit_hold = 1'b0;
      resume_after_core_reset(8'h60);
      hits_auto = 1'b1;
      wait_cycles(300);
      finish_traffic();
    endtask

    // registers
    task automatic check_reset_values();
      logic [31:0] data;
      logic [15:0] address;
      logic [31:0] expected;
      for (int i = 0; i < 32; i++) begin
        address = 16'(4 * i);
        if (address_kind(address) == KIND_UNMAPPED)
          continue;
        do_read(address, data, 1'b0);
        case (address_kind(address))
          KIND_LANES:     expected = 32'(lanes);
          KIND_LANE_MASK: expected = (32'd1 << lanes) - 1;
          KIND_LAYER_MASK: expected = 32'hFF;
          default:        expected = 32'd0;
        endcase
        if (data !== expected)
          fail($sformatf("reset value of %h is %h, expected %h", address, data, expected));
        if (address_kind(address) != KIND_STATUS && address_kind(address) != KIND_COUNTER &&
            model.reg_read(address) !== expected)
          fail($sformatf("model reset value of %h is %h, expected %h", address, model.reg_read(address), expected));
      end
    endtask

    // addresses one bit away from a register, so that a decoder that ignores an address bit shows
    task automatic neighbour_addresses();
      int registers [$];
      logic [31:0] data;

      for (int i = 0; i < 14; i++)
        registers.push_back(4 * i);
      registers.push_back(REG_Z_BASE);
      registers.push_back(REG_Z_BASE + 28);
      registers.push_back(REG_OFFSET_BASE);
      registers.push_back(REG_OFFSET_BASE + 28);

      foreach (registers[r]) begin
        for (int bit_index = 2; bit_index < 16; bit_index++) begin
          logic [15:0] address;
          int kind;
          address = 16'(registers[r]) ^ (16'd1 << bit_index);
          kind = address_kind(address);
          do_read(address, data, kind != KIND_STATUS && kind != KIND_COUNTER);
          if (predict_write(address, 4'hF) == EXPECT_SLVERR)
            do_write(address, 32'hFFFF_FFFF);
        end
      end

      // refused writes changed nothing
      for (int i = 1; i < 32; i++) begin
        logic [15:0] address;
        address = 16'(4 * i);
        if (address_kind(address) inside {KIND_ENABLE, KIND_LANE_MASK, KIND_LAYER_MASK, KIND_PARAMETER})
          do_read(address, data);
      end
    endtask

    task automatic test_registers();
      logic [31:0] data;
      logic [31:0] patterns [3];
      logic [15:0] address;
      int index;
      bit [255:0] record;
      int windows [8];
      longint accepted_edge;

      bring_up();
      check_reset_values();

      // read and write of every writable register
      patterns[0] = 32'hFFFF_FFFF;
      patterns[1] = 32'h5A5A_A5A5;
      patterns[2] = $urandom;
      for (int i = 2; i < 32; i++) begin
        address = 16'(4 * i);
        if (!(address_kind(address) inside {KIND_LANE_MASK, KIND_LAYER_MASK, KIND_PARAMETER}))
          continue;
        for (int p = 0; p < 3; p++) begin
          do_write(address, patterns[p]);
          do_read(address, data, 1'b0);
          if (data !== (patterns[p] & field_mask(address)))
            fail($sformatf("%h reads %h after writing %h", address, data, patterns[p]));
          if (data !== model.reg_read(address))
            fail($sformatf("model reads %h at %h, dut %h", model.reg_read(address), address, data));
        end
      end
      do_write(REG_LANE_MASK, 32'hFFFF_FFFF);
      do_write(REG_ENABLE, 32'hFFFF_FFFE);
      do_read(REG_ENABLE, data);
      do_write(REG_ENABLE, 32'h0000_0001);
      do_read(REG_ENABLE, data);
      do_write(REG_ENABLE, 32'h0000_0000);
      do_read(REG_ENABLE, data);

      // low address bits are ignored
      do_write(REG_MAX_DRIFT + 16'd2, 32'h0000_0123);
      do_read(REG_MAX_DRIFT, data);
      do_read(REG_MAX_DRIFT + 16'd3, data);

      // read-only registers, partial strobes and holes in the map
      do_write(REG_LANES, 32'h0000_0007);
      do_write(REG_STATUS, 32'hFFFF_FFFF);
      check_status(0, 1'b1, 0);
      do_write(REG_ROADS_ACCEPTED, 32'h1234);
      do_write(REG_HITS_DROPPED, 32'h1234);
      do_write(REG_HITS_MASKED, 32'h1234);
      check_counter(REG_HITS_MASKED);
      do_write(TABLE_BASE, 32'h600D_F00D);
      do_write(REG_LAYER_MASK, 32'h0000_0000, 4'b1110);
      do_read(REG_LAYER_MASK, data);
      do_write(REG_MAX_DRIFT, 32'h0000_03FF, 4'b0111);
      do_write(REG_MAX_DRIFT, 32'h0000_03FF, 4'b0000);
      do_write(REG_ENABLE, 32'h0000_0001, 4'b1110);
      do_write(TABLE_BASE, 32'hDEAD_BEEF, 4'b1011);
      do_read(REG_MAX_DRIFT, data);
      do_read(REG_ENABLE, data);
      do_read(TABLE_BASE, data);
      for (int i = 0; i < 11; i++) begin
        int holes [11];
        holes = '{'h0038, 'h003C, 'h0080, 'h00FC, 'h0100, 'h0FFC, 'h4400, 'h4FFC, 'h8000, 'hC004, 'hFFFC};
        do_read(holes[i], data);
        do_write(holes[i], 32'hFFFF_FFFF);
      end

      // tables per lane, broadcast, and lanes that are not built
      for (int lane = 0; lane < lanes; lane++) begin
        write_lane_word(lane, 0, 32'h0101_0101 * (lane + 1));
        write_lane_word(lane, 255, ~(32'h0101_0101 * (lane + 1)));
        write_lane_word(lane, 77, $urandom);
      end
      for (int lane = 0; lane < lanes; lane++) begin
        do_read(TABLE_BASE + 16'(TABLE_STRIDE * lane), data);
        do_read(TABLE_BASE + 16'(TABLE_STRIDE * lane) + 16'(4 * 255), data);
        do_read(TABLE_BASE + 16'(TABLE_STRIDE * lane) + 16'(4 * 77), data);
      end
      do_write(TABLE_BROADCAST + 16'(4 * 77), 32'hC0FF_EE00);
      for (int lane = 0; lane < lanes; lane++)
        do_read(TABLE_BASE + 16'(TABLE_STRIDE * lane) + 16'(4 * 77), data);
      do_read(TABLE_BROADCAST + 16'(4 * 77), data);
      do_read(TABLE_BROADCAST, data);
      for (int lane = lanes; lane < 12; lane++) begin
        do_write(TABLE_BASE + 16'(TABLE_STRIDE * lane) + 16'(4 * 3), 32'h1111_1111);
        do_read(TABLE_BASE + 16'(TABLE_STRIDE * lane) + 16'(4 * 3), data);
      end
      load_tables(TABLE_BIN);
      neighbour_addresses();

      // guarded accesses while enabled
      do_write(REG_BONUS, 32'h0000_0033);
      set_enable(1'b1);
      do_write(REG_BONUS, 32'h0000_0044);
      do_write(REG_LANE_MASK, 32'h0000_0001);
      do_write(REG_Z_BASE + 16'h0008, 32'h0000_0011);
      do_write(REG_OFFSET_BASE + 16'h001C, 32'h0000_0011);
      do_write(TABLE_BASE + 16'h0010, 32'h0000_0011);
      do_write(TABLE_BROADCAST + 16'h0010, 32'h0000_0011);
      do_read(TABLE_BASE + 16'h0010, data);
      do_read(REG_BONUS, data);
      do_read(REG_LANE_MASK, data);
      do_read(REG_Z_BASE + 16'h0008, data);
      do_write(REG_LAYER_MASK, 32'h0000_00C3);
      do_read(REG_LAYER_MASK, data);

      // guarded accesses while a road is between acceptance and list write
      for (int l = 0; l < 8; l++)
        windows[l] = 0;
      wait_road_ready();
      road_now(make_road(3, 100, 0, windows), index);
      accepted_edge = accept_edge_of[index];
      do_write(REG_ENABLE, 32'd0);
      begin
        logic [1:0] response;
        bit aborted;
        axi_write(REG_BONUS, 32'h0000_0055, 4'hF, response, aborted);
        if (b_fire_edge <= accepted_edge + 40 && response !== RESP_SLVERR)
          fail($sformatf("guarded write while busy answered %b", response));
        if (b_fire_edge > accepted_edge + 40)
          note("guarded write while busy answered after the list may have been written");
        if (response === RESP_OKAY)
          apply_write(REG_BONUS, 32'h0000_0055);
        axi_read(TABLE_BASE + 16'h0020, data, response, aborted);
        if (r_fire_edge <= accepted_edge + 40 && response !== RESP_SLVERR)
          fail($sformatf("table read while busy answered %b", response));
        axi_read(REG_STATUS, data, response, aborted);
        if (r_fire_edge <= accepted_edge + 40 && (response !== RESP_OKAY || data[0] !== 1'b1))
          fail($sformatf("STATUS %h (%b) while a road is in flight", data, response));
        axi_write(REG_LAYER_MASK, 32'h0000_00A5, 4'hF, response, aborted);
        if (b_fire_edge > accepted_edge + 40)
          note("LAYER_MASK write while busy answered after the list may have been written");
        if (aborted || response !== RESP_OKAY)
          fail($sformatf("LAYER_MASK write while busy answered %b", response));
        else
          apply_write(REG_LAYER_MASK, 32'h0000_00A5);
        do_read(REG_LAYER_MASK, data);
      end
      wait_record(index, record);
      wait_guard_open();
      check_status(0);
      do_read(REG_BONUS, data);
      do_write(REG_BONUS, 32'h0000_0066);
      do_read(REG_BONUS, data);

      // a read and a write presented together alternate, the write first after a control reset
      for (int round = 0; round < 4; round++) begin
        longint write_edge;
        longint read_edge;
        bit write_expected_first;
        if (round == 2) begin
          to_control();
          assert_ctrl_reset();
          wait_cycles(10);
          to_control();
          release_ctrl_reset();
          wait_ctrl_out_of_reset();
        end
        to_control();
        write_expected_first = !last_served_write;
        fork
          begin
            do_write(REG_WINDOW, 32'(round + 5));
            write_edge = aw_fire_edge;
          end
          begin
            do_read(REG_MAX_DRIFT, data);
            read_edge = ar_fire_edge;
          end
        join
        if ((write_edge < read_edge) != write_expected_first)
          fail($sformatf("round %0d: %s served first, expected the %s", round,
                         write_edge < read_edge ? "write" : "read", write_expected_first ? "write" : "read"));
      end

      // back-to-back accesses, each starting at the control edge of the previous response
      ready_percent = 100;
      for (int i = 0; i < 8; i++) begin
        do_write(REG_Z_BASE + 16'(4 * i), 32'(7 * i + 1));
        do_read(REG_Z_BASE + 16'(4 * i), data);
      end
      ready_percent = 40;
      for (int i = 0; i < 8; i++) begin
        do_write(REG_OFFSET_BASE + 16'(4 * i), 32'(200 + i));
        do_read(REG_OFFSET_BASE + 16'(4 * i), data);
      end
      ready_percent = 100;

      // counters after a little traffic, layers 3 and 6 masked
      write_layer_mask(32'h0000_00B7);
      set_enable(1'b1);
      hits_auto = 1'b1;
      roads_auto = 1'b1;
      wait_cycles(120);
      check_status(-1, 1'b1, 1);
      do_write(REG_ENABLE, 32'd1);
      do_read(REG_ENABLE, data);
      finish_traffic();
    endtask

    // scoring corner cases
    task automatic scoring_road(input int tag, input int intercept, input int slope, input int windows [8],
                                output bit [255:0] record);
      int index;
      wait_road_ready();
      road_now(make_road(tag, intercept, slope, windows), index);
      wait_record(index, record);
    endtask

    task automatic scoring_parameters(input int z [8], input int offset [8], input int speed, input int max_drift,
                                      input int window, input int bonus);
      disable_and_settle();
      program_parameters(z, offset, speed, max_drift, window, bonus);
      set_enable(1'b1);
    endtask

    task automatic send_hits(input bit [31:0] list [$]);
      bit [31:0] hits [4];
      while (list.size() > 0) begin
        for (int i = 0; i < 4; i++)
          hits[i] = (list.size() > 0) ? list.pop_front() : 32'd0;
        beat_now(hits[0], hits[1], hits[2], hits[3]);
        next_cycle();
      end
      wait_cycles(4);
    endtask

    task automatic test_scoring();
      int z [8];
      int offset [8];
      int windows [8];
      bit [31:0] list [$];
      bit [255:0] record;
      int tag;
      int first;

      bring_up();
      load_tables(TABLE_BIN);
      for (int l = 0; l < 8; l++) begin
        z[l] = 0;
        offset[l] = 0;
        windows[l] = 2;
      end
      program_parameters(z, offset, 500, 1000, 0, 0);
      set_enable(1'b1);

      // distances and residuals that saturate
      tag = 8'h10;
      list = '{make_hit(0, 7, 1000, tag), make_hit(1, 21, 0, tag), make_hit(2, 5, 1023, tag), make_hit(3, 6, 100, tag),
               make_hit(0, 5, 0, tag), make_hit(4, 5, 50, tag), make_hit(5, 37, 1023, tag), make_hit(6, 4, 500, tag)};
      send_hits(list);
      scoring_road(tag, 88, 0, windows, record);
      expect_score("max drift 1000, speed 500, tube 7 from the centre of tube 5", record, 0, 7, 1000, 1);
      expect_score("centre of the tube", record, 0, 5, 0, 2 * 64 + 1);
      expect_hit("aliased tube, distance 256", record, 1, 21, 0, 1'b0);
      expect_score("residual above 127", record, 2, 5, 1023, 255);
      expect_score("residual below -128", record, 3, 6, 100, 1);
      expect_score("residual 50", record, 4, 5, 50, 2 * 89 + 1);

      // slopes of both signs, offsets, extrapolation far outside the chamber
      for (int l = 0; l < 8; l++)
        z[l] = 100 * l + 37;
      offset = '{-128, -5, 0, 7, 127, -1, 64, -64};
      scoring_parameters(z, offset, 37, 600, 10, 100);
      tag = 8'h11;
      for (int s = 0; s < 6; s++) begin
        int slopes [6];
        int intercept;
        slopes = '{-2048, -1, -513, 2047, 1, 0};
        intercept = (s == 5) ? 3 : 16 * 60 + 5 * s;
        list.delete();
        for (int l = 0; l < 8; l++) begin
          int position;
          int tube;
          position = intercept + ((slopes[s] * z[l]) >>> 10);
          tube = clamp(position / 16, 0, 255);
          windows[l] = bucket_of(tube);
          list.push_back(make_hit(l, tube, 20 * l + s, tag));
        end
        for (int l = 0; l < 8; l++)
          list.push_back(make_hit(l, (list[l][27:20] + 1) & 255, 300 - 20 * l, tag));
        send_hits(list);
        scoring_road(tag, intercept, slopes[s], windows, record);
        tag++;
      end

      // mean-timer bonus just inside and just outside the window
      for (int l = 0; l < 8; l++) begin
        z[l] = 0;
        offset[l] = 0;
        windows[l] = 3;
      end
      scoring_parameters(z, offset, 0, 600, 10, 100);
      tag = 8'h20;
      list = '{make_hit(6, 6, 300, tag), make_hit(7, 6, 310, tag), make_hit(0, 6, 100, tag), make_hit(1, 6, 511, tag),
               make_hit(2, 6, 200, tag), make_hit(3, 7, 390, tag), make_hit(4, 6, 0, tag), make_hit(5, 6, 590, tag)};
      send_hits(list);
      scoring_road(tag, 16 * 6 + 8, 0, windows, record);
      expect_score("bonus at the window edge", record, 6, 6, 300, 100 + 2 * 127 + 1);
      expect_score("bonus at the window edge", record, 7, 6, 310, 100 + 2 * 127 + 1);
      expect_score("one outside the window", record, 0, 6, 100, 2 * 114 + 1);
      expect_score("bonus inside", record, 2, 6, 200, 100 + 2 * 127 + 1);
      expect_score("bonus with drift 0", record, 4, 6, 0, 100 + 2 * 64 + 1);

      // score saturating at 511
      scoring_parameters(z, offset, 0, 600, 10, 511);
      tag = 8'h21;
      list = '{make_hit(6, 6, 300, tag), make_hit(7, 6, 300, tag), make_hit(0, 6, 0, tag), make_hit(1, 6, 600, tag)};
      send_hits(list);
      scoring_road(tag, 16 * 6 + 8, 0, windows, record);
      expect_score("saturated score", record, 6, 6, 300, 511);
      expect_score("saturated score", record, 0, 6, 0, 511);
      scoring_parameters(z, offset, 0, 600, 10, 400);
      tag = 8'h22;
      send_hits('{make_hit(6, 6, 300, tag), make_hit(7, 6, 300, tag), make_hit(2, 6, 1, tag)});
      scoring_road(tag, 16 * 6 + 8, 0, windows, record);
      expect_score("saturated score", record, 6, 6, 300, 511);
      expect_score("no partner", record, 2, 6, 1, 2 * 64 + 1);

      // ties, same tube both ways, more than eight, fewer than eight, none
      scoring_parameters(z, offset, 0, 600, 0, 0);
      tag = 8'h23;
      send_hits('{make_hit(0, 6, 10, tag), make_hit(1, 6, 10, tag), make_hit(2, 6, 11, tag), make_hit(3, 6, 30, tag)});
      send_hits('{make_hit(0, 7, 11, tag), make_hit(1, 7, 11, tag), make_hit(2, 6, 40, tag), make_hit(3, 6, 20, tag)});
      send_hits('{make_hit(4, 6, 20, tag), make_hit(5, 6, 20, tag), 32'd0, 32'd0});
      send_hits('{make_hit(4, 6, 20, tag), make_hit(5, 6, 60, tag), 32'd0, 32'd0});
      scoring_road(tag, 16 * 6 + 8, 0, windows, record);
      expect_score("same tube, better second", record, 2, 6, 40, 2 * 84 + 1);
      expect_hit("same tube, better second", record, 2, 6, 11, 1'b0);
      expect_score("same tube, worse second", record, 3, 6, 30, 2 * 79 + 1);
      expect_hit("same tube, worse second", record, 3, 6, 20, 1'b0);
      expect_hit("same tube, equal second", record, 4, 6, 20, 1'b1);
      if (record[239 -: 30] !== {9'(2 * 94 + 1), 3'd5, 8'd6, 10'd60})
        fail($sformatf("best entry %s, expected layer 5 tube 6 drift 60", entry_text(record[239 -: 30])));
      if (record[209 -: 30] !== {9'(2 * 84 + 1), 3'd2, 8'd6, 10'd40})
        fail($sformatf("second entry %s, expected layer 2 tube 6 drift 40", entry_text(record[209 -: 30])));
      tag = 8'h24;
      send_hits('{make_hit(0, 6, 10, tag), make_hit(1, 6, 10, tag), make_hit(2, 6, 10, tag)});
      scoring_road(tag, 16 * 6 + 8, 0, windows, record);
      if (record_count(record) != 3 || record[149:0] !== '0)
        fail($sformatf("three candidates: count %0d, unused entries %h", record_count(record), record[149:0]));
      if (record[239 -: 30] !== {9'(2 * 69 + 1), 3'd0, 8'd6, 10'd10} ||
          record[209 -: 30] !== {9'(2 * 69 + 1), 3'd1, 8'd6, 10'd10})
        fail("equal scores not in slot order");
      tag = 8'h25;
      for (int b = 0; b < 8; b++)
        send_hits('{make_hit(0, 6 + (b & 1), b, tag), make_hit(1, 6 + (b & 1), 8 + b, tag),
                    make_hit(2, 6 + (b & 1), 16 + b, tag), make_hit(3, 6 + (b & 1), 24 + b, tag)});
      scoring_road(tag, 16 * 6 + 8, 0, windows, record);
      if (record_count(record) != 8)
        fail($sformatf("eight or more candidates: count %0d", record_count(record)));
      scoring_road(8'h26, 16 * 6 + 8, 0, windows, record);
      if (record_count(record) != 0 || record[239:0] !== '0)
        fail("road with no hits has entries");
      for (int l = 0; l < 8; l++)
        windows[l] = 5;
      scoring_road(8'h25, 16 * 6 + 8, 0, windows, record);
      if (record_count(record) != 0)
        fail("road through empty buckets has entries");

      // every slot and partner of every lane
      // Crossing T+r pairs slot r of each layer with slot r of its partner layer at exactly the
      // target sum, and the other slots hold small drift times, so the eight slots r carry the
      // bonus and fill the list. One road of each crossing goes to each lane.
      for (int l = 0; l < 8; l++)
        windows[l] = 3;
      scoring_parameters(z, offset, 0, 600, 0, 200);
      tag = 8'h28;
      for (int r = 0; r < 4; r++) begin
        list.delete();
        for (int slot = 0; slot < 4; slot++)
          for (int l = 0; l < 8; l++) begin
            int drift;
            drift = 2 * l + slot;
            if (slot == r)
              drift = (l % 2 == 0) ? 300 + 20 * l + r : 300 - 20 * (l - 1) - r;
            list.push_back(make_hit(l, 6 + slot, drift, tag + r));
          end
        send_hits(list);
      end
      first = road_index_next;
      for (int r = 0; r < 4; r++)
        for (int lane = 0; lane < lanes; lane++)
          road_queue.push_back(make_road(tag + r, 16 * 6 + 8, 0, windows));
      wait_records();
      for (int i = first; i < road_index_next; i++) begin
        record = record_of[i];
        if (record_count(record) != 8)
          fail($sformatf("road %0d: %0d entries, expected the eight paired slots", i, record_count(record)));
        for (int k = 0; k < 8; k++)
          if (record[239 - 30 * k -: 9] != 9'd455)
            fail($sformatf("road %0d: entry %0d %s without the bonus", i, k, entry_text(record[239 - 30 * k -: 30])));
      end

      // Tubes 16 apart share a bucket. A hit 128 sixteenths or more from the road is no candidate,
      // and a partner counts for the bonus only within seven tubes. The speed is 0, so each
      // residual is the drift time saturated at 127 (bin 127, likelihood 255), and the bonus is 100.
      for (int l = 0; l < 8; l++) begin
        z[l] = 0;
        offset[l] = 0;
        windows[l] = 3;
      end
      scoring_parameters(z, offset, 0, 600, 10, 100);

      // Road through the centre of tube 6. Tubes 22 and 23 are 256 and 272 away, so they are no
      // candidates, and neither false pair counts: layer 0 tube 6 with layer 1 tube 22 (drift sum
      // 600), and layer 1 tube 7 with layer 0 tube 22 (sum 600). Layer 0 tube 6 with layer 1 tube 7
      // sums to 580, outside the window. Layer 2 tube 6 and layer 3 tube 7 pair one tube apart.
      tag = 8'h2C;
      send_hits('{make_hit(0, 6, 300, tag), make_hit(1, 22, 300, tag), make_hit(2, 6, 200, tag), make_hit(3, 7, 400, tag),
                  make_hit(0, 22, 320, tag), make_hit(3, 23, 200, tag), make_hit(1, 7, 280, tag)});
      scoring_road(tag, 16 * 6 + 8, 0, windows, record);
      expect_list("aliased hits in the window's buckets", record, tag,
                  '{{9'd355, 3'd2, 8'd6, 10'd200}, {9'd355, 3'd3, 8'd7, 10'd400}, {9'd255, 3'd0, 8'd6, 10'd300},
                    {9'd255, 3'd1, 8'd7, 10'd280}});

      // A slope of 1.0 puts layer l at 104 + Z[l] sixteenths, so each odd layer has a genuine hit
      // at its own position: 7 tubes from its partner (bonus), 8 tubes (none) and 16 tubes (none).
      // Layers 6 and 7 keep tube 14 at 127 and 128 sixteenths from the road by their offsets, so
      // layer 7 is no candidate but still a partner by its fetch validity.
      z = '{0, 112, 0, 128, 0, 256, 0, 0};
      offset = '{0, 0, 0, 0, 0, 0, -1, 0};
      windows = '{3, 6, 3, 7, 3, 3, 7, 7};
      scoring_parameters(z, offset, 0, 600, 10, 100);
      tag = 8'h2D;
      send_hits('{make_hit(0, 6, 300, tag), make_hit(1, 13, 300, tag), make_hit(2, 6, 300, tag), make_hit(3, 14, 300, tag),
                  make_hit(4, 6, 300, tag), make_hit(5, 22, 300, tag), make_hit(6, 14, 300, tag), make_hit(7, 14, 300, tag)});
      scoring_road(tag, 16 * 6 + 8, 1024, windows, record);
      expect_list("partners 7, 8 and 16 tubes apart", record, tag,
                  '{{9'd355, 3'd0, 8'd6, 10'd300}, {9'd355, 3'd1, 8'd13, 10'd300}, {9'd355, 3'd6, 8'd14, 10'd300},
                    {9'd255, 3'd2, 8'd6, 10'd300}, {9'd255, 3'd3, 8'd14, 10'd300}, {9'd255, 3'd4, 8'd6, 10'd300},
                    {9'd255, 3'd5, 8'd22, 10'd300}});

      drift_products(8'h30);
      cleared_partners(8'h31);
      check_counters();
      finish_traffic();
    endtask

    // lane mask and per-lane tables
    task automatic wait_index(input int index);
      longint start;
      start = edge_count;
      while (road_index_next <= index && edge_count - start < 20000)
        next_cycle();
      if (road_index_next <= index)
        fail($sformatf("road %0d never accepted", index));
    endtask

    task automatic measure_interval(input int count, output real interval);
      int first;
      wait_index(road_index_next + 3);
      first = road_index_next - 1;
      wait_index(first + count);
      interval = real'(accept_edge_of[first + count] - accept_edge_of[first]) / real'(count);
    endtask

    task automatic test_lane_mask();
      int z [8];
      int offset [8];
      logic [31:0] mask;
      int enabled;
      real interval;
      int lane_of_road [$];

      bring_up();
      load_tables(TABLE_PEAKED);
      for (int lane = 0; lane < lanes; lane++)
        for (int l = 0; l < 8; l++) begin
          write_lane_word(lane, 32 * l + 16, table_word(TABLE_PEAKED, lane, 32 * l + 16));
          write_lane_word(lane, 32 * l + 17, table_word(TABLE_PEAKED, lane, 32 * l + 17));
        end
      for (int l = 0; l < 8; l++) begin
        z[l] = 40 + 64 * l;
        offset[l] = 0;
      end
      program_parameters(z, offset, 0, 800, 24, 0);

      // drifts below 16 keep every residual in the per-lane words
      begin
        int masks [2];
        masks = '{0, 0};
        masks[0] = 32'h1 | 32'h4 | 32'h8 | (32'h1 << (lanes - 1));
        masks[1] = 32'h2;
        for (int m = 0; m < 2; m++) begin
          if (m > 0) begin
            roads_auto = 1'b0;
            wait_records();
            disable_and_settle();
          end
          mask = 32'(masks[m]);
          do_write(REG_LANE_MASK, mask);
          do_read(REG_LANE_MASK, mask);
          enabled = $countones(mask);
          set_enable(1'b1);
          hits_auto = 1'b1;
          roads_auto = 1'b1;
          measure_interval((m == 0 ? 6 : 5) * enabled, interval);
          $display("FIGURE lane_mask_%0d_lanes %0d", m, enabled);
          $display("FIGURE lane_mask_%0d_interval_cycles %.3f", m, interval);
          if (interval * enabled > 32.0001 || interval < 2.9999)
            fail($sformatf("%0d lanes give %.3f cycles per road", enabled, interval));
        end
      end

      // mask zero takes no road
      roads_auto = 1'b0;
      wait_records();
      disable_and_settle();
      do_write(REG_LANE_MASK, 32'd0);
      set_enable(1'b1);
      road_queue.push_back(generate_road());
      for (int i = 0; i < 100; i++) begin
        next_cycle();
        if (road_ready !== 1'b0)
          fail("road_ready with lane mask 0");
      end
      set_enable(1'b0);
      wait_guard_open();
      do_write(REG_LANE_MASK, 32'hFFFF_FFFF);
      set_enable(1'b1);
      roads_auto = 1'b1;
      wait_cycles(100);
      finish_traffic();
    endtask

    // random traffic, backpressure and parameters
    task automatic randomize_parameters();
      int z [8];
      int offset [8];
      for (int l = 0; l < 8; l++) begin
        z[l] = int'($urandom_range(1023));
        offset[l] = random_between(-128, 127);
      end
      program_parameters(z, offset, ($urandom_range(3) == 0) ? int'($urandom_range(1023)) : int'($urandom_range(400)),
                         int'($urandom_range(1023)), ($urandom_range(1) == 0) ? int'($urandom_range(40)) :
                         int'($urandom_range(1023)), int'($urandom_range(511)));
      do_write(REG_LANE_MASK, {$urandom} | (32'd1 << $urandom_range(lanes - 1)));
      write_layer_mask(($urandom_range(2) == 0) ? 32'h0000_00FF : $urandom);
    endtask

    task automatic test_random();
      random_traffic = 1'b1;
      bring_up();
      load_tables(TABLE_RANDOM);
      for (int lane = 0; lane < lanes; lane++)
        for (int i = 0; i < 6; i++)
          write_lane_word(lane, int'($urandom_range(255)), $urandom);
      randomize_parameters();
      ready_percent = 60;
      set_enable(1'b1);
      hits_auto = 1'b1;
      roads_auto = 1'b1;

      for (int phase = 0; phase < 12; phase++) begin
        hit_gap_percent = int'($urandom_range(40));
        road_gap_percent = int'($urandom_range(60));
        fit_ready_percent = random_between(20, 100);
        fit_hold = ($urandom_range(4) == 0);
        for (int i = 0; i < 4; i++) begin
          check_counter(($urandom_range(4) == 4) ? REG_HITS_MASKED : REG_ROADS_ACCEPTED + 4 * int'($urandom_range(3)));
          wait_cycles(random_between(10, 60));
        end
        fit_hold = 1'b0;

        // the layer mask is not guarded, so it changes with roads in flight
        if (phase % 4 == 2)
          write_layer_mask($urandom);

        // acceptance paused and resumed with roads waiting
        if (phase % 4 == 1) begin
          set_enable(1'b0);
          wait_cycles(random_between(5, 80));
          check_status(-1);
          set_enable(1'b1);
        end

        // new parameters, mask and table words between bursts
        if (phase % 4 == 3) begin
          roads_auto = 1'b0;
          wait_records();
          disable_and_settle();
          randomize_parameters();
          for (int i = 0; i < 8; i++)
            do_write(TABLE_BROADCAST + 4 * int'($urandom_range(255)), $urandom);
          write_lane_word(int'($urandom_range(lanes - 1)), int'($urandom_range(255)), $urandom);
          set_enable(1'b1);
          roads_auto = 1'b1;
        end
      end
      finish_traffic();
    endtask

    `include "hsel_mutant_tests.svh"

  endclass

  bench_sequences sequences = null;

  // protocol assertions, sampled half a period before the edge that uses the values
  assert property (@(negedge clk) disable iff (!bench_started) (road_valid && !road_ready) |=>
                   (road_valid && $stable(road_data)))
    else fail("road_valid dropped or road_data changed before road_ready");
  assert property (@(negedge clk) disable iff (!bench_started) core_in_reset |-> (!road_ready && !fit_valid))
    else fail("road_ready or fit_valid high during the core reset");
  assert property (@(negedge clk) disable iff (!bench_started || core_in_reset || (test_mode && !rst_n))
                   (fit_valid && !fit_ready) |=>
                   (fit_valid && $stable(fit_data) && $stable(fit_last)))
    else fail("fit_valid dropped or fit_data changed while fit_ready was low");
  assert property (@(negedge clk) disable iff (!bench_started) ctrl_in_reset |->
                   !(axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
    else fail("control handshake output high during the control reset");
  assert property (@(posedge axi_sample_clk)
                   disable iff (!bench_started || ctrl_in_reset || (test_mode && !ctrl_rst_n))
                   (axi_bvalid && !axi_bready) |=> (axi_bvalid && $stable(axi_bresp)))
    else fail("bvalid dropped or bresp changed before bready");
  assert property (@(posedge axi_sample_clk)
                   disable iff (!bench_started || ctrl_in_reset || (test_mode && !ctrl_rst_n))
                   (axi_rvalid && !axi_rready) |=> (axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp)))
    else fail("rvalid dropped or rdata changed before rready");
  assert property (@(posedge axi_sample_clk) disable iff (!bench_started || !ctrl_rst_n)
                   (axi_awvalid && !axi_awready) |=> (axi_awvalid && $stable(axi_awaddr)))
    else fail("awvalid dropped before awready");
  assert property (@(posedge axi_sample_clk) disable iff (!bench_started || !ctrl_rst_n)
                   (axi_arvalid && !axi_arready) |=> (axi_arvalid && $stable(axi_araddr)))
    else fail("arvalid dropped before arready");

  // Every output comes from a register of its own domain, so it may change only in the time step
  // of an edge of that clock, even while a reset pin falls or rises between edges. Test mode is
  // the exception, since each reset pin then reaches its output gates directly.
  always @(road_ready or fit_valid or fit_last or fit_data)
    if (bench_started && $realtime != edge_time && !(test_mode === 1'b1 && $realtime == core_pin_time))
      fail($sformatf("core output moved %.3f ns after core edge %0d (road_ready %b fit_valid %b fit_last %b)",
                     $realtime - edge_time, edge_count, road_ready, fit_valid, fit_last));

  always @(axi_awready or axi_wready or axi_bvalid or axi_bresp or axi_arready or axi_rvalid or axi_rdata or
           axi_rresp)
    if (bench_started && ($realtime != edge_time || !control_edge) &&
        !(test_mode === 1'b1 && $realtime == ctrl_pin_time))
      fail($sformatf("control output moved %.3f ns after core edge %0d, control edge %b (ready/valid %b%b%b%b%b)",
                     $realtime - edge_time, edge_count, control_edge, axi_awready, axi_wready, axi_arready,
                     axi_bvalid, axi_rvalid));

  // run selection
  initial begin
    real requested;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    step = real'($rtoi(period_ns * 125.0 + 0.5)) / 1000.0;
    for (int t = 0; t < 256; t++)
      tracks[t].valid = 1'b0;
    void'($urandom(seed));
    $display("NOTE test=%s seed %0d period %.3f ns", test_name, seed, 8.0 * step);

    fork
      run_clock();
    join_none

    sequences = new();
    case (test_name)
      "workload":     sequences.test_workload();
      "latency":      sequences.test_latency();
      "core_reset":   sequences.test_core_reset();
      "ctrl_reset":   sequences.test_ctrl_reset();
      "backpressure": sequences.test_backpressure();
      "hit_store":    sequences.test_hit_store();
      "test_mode":    sequences.test_mode_reset();
      "registers":    sequences.test_registers();
      "scoring":      sequences.test_scoring();
      "lane_mask":    sequences.test_lane_mask();
      "random":       sequences.test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
