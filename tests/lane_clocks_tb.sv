module lane_clocks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         ctrl_phase = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctrl_rst_n = 1'b1;
  logic         road_valid = 1'b0;
  logic         road_ready;
  logic [63:0]  road_data = '0;
  logic         hit_valid = 1'b0;
  logic [127:0] hit_data = '0;
  logic         fit_valid;
  logic         fit_last;
  logic [127:0] fit_data;
  logic         fit_ready = 1'b1;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hF;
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

  hsel dut (
    .clk         (clk),
    .ctrl_phase  (ctrl_phase),
    .rst_n       (rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .road_valid  (road_valid),
    .road_ready  (road_ready),
    .road_data   (road_data),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .fit_valid   (fit_valid),
    .fit_last    (fit_last),
    .fit_data    (fit_data),
    .fit_ready   (fit_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // LANES, each lane's gated clock, the control clock and the crossing's flops, written for the
  // netlist under test
  `include "lane_clock_probes.svh"

  localparam int LAST_EDGE = 6000;
  localparam int HISTORY = LAST_EDGE + 64;
  // An edge is judged this many edges late, once the response of a table access that may run a
  // lane clock at it has been seen.
  localparam int VERDICT_LAG = 16;

  localparam logic [15:0] REG_LANES = 16'h0000;
  localparam logic [15:0] REG_ENABLE = 16'h0004;
  localparam logic [15:0] REG_LANE_MASK = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] TABLE_BASE = 16'h1000;
  localparam logic [15:0] TABLE_BROADCAST = 16'h4000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  real period_ns = 0.952;
  real step;
  int edge_number = 0;
  realtime edge_time = -1.0;
  int passed = 0;
  int failed = 0;

  // lane clock pulses seen at each core edge, and the edges at which the lane clock statement
  // of the specification runs them
  bit seen [LANES][HISTORY];
  bit road_edges [LANES][HISTORY];
  bit table_edges [LANES][HISTORY];
  bit reset_edges [HISTORY];
  bit pin_low_at [HISTORY];
  int first_judged = -1;
  int judged_to = 0;

  // tallies
  int roads_to [LANES];
  int last_road_at [LANES];
  int table_edges_of [LANES];
  int running_edges [LANES];
  int still_edges [LANES];
  int differing_edges [LANES];
  int first_difference [LANES];
  int refused_table_accesses = 0;
  int roads_three_apart = 0;
  int roads_joined = 0;
  int roads_one_edge_apart = 0;
  int roads_cut_by_reset = 0;
  int roads_flushed = 0;
  int resets = 0;

  // round robin as the dispatcher keeps it
  int lane_mask = (1 << LANES) - 1;
  int last_lane = -1;
  int last_road = -1000;

  // road and hit ports
  int roads_wanted = 0;
  int road_gap = 0;
  bit road_taken = 1'b0;
  bit hits_on = 1'b0;
  int crossing = 0;

  // control port, as seen at control edges
  bit control_edge = 1'b0;
  int aw_taken = -1;
  int ar_taken = -1;
  int b_taken = -1;
  int r_taken = -1;
  logic [31:0] read_data;
  logic [1:0] response;
  bit access_open = 1'b0;
  bit access_planned = 1'b0;
  bit access_write;
  logic [15:0] access_address;
  int access_edge;

  // crossing between the core and the control slave
  bit crossing_checked = 1'b0;
  realtime control_rise_time = -2.0;
  realtime request_change_time = -1.0;
  realtime response_change_time = -1.0;
  int request_changes = 0;
  int response_changes = 0;

  function automatic void count_at(bit ok, int edge_index, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("ERROR edge %0d: %s", edge_index, message);
    end
  endfunction

  function automatic void count(bit ok, string message);
    count_at(ok, edge_number, message);
  endfunction

  function automatic int next_lane();
    for (int offset = 1; offset <= LANES; offset++)
      if (lane_mask[(last_lane + offset + LANES) % LANES])
        return (last_lane + offset + LANES) % LANES;
    return -1;
  endfunction

  // lanes whose table an access at this address reaches, if it is carried out
  function automatic int table_lanes(logic [15:0] address, bit write);
    if (address >= TABLE_BASE && address < TABLE_BASE + 16'(16'h0400 * LANES))
      return 1 << ((address - TABLE_BASE) >> 10);
    if (write && address >= TABLE_BROADCAST && address < TABLE_BROADCAST + 16'h0400)
      return (1 << LANES) - 1;
    return 0;
  endfunction

  // pulses, each at a core edge and once
  for (genvar lane = 0; lane < LANES; lane++) begin : pulses
    always @(posedge lane_clock[lane])
      if (first_judged >= 0) begin
        count($realtime == edge_time, $sformatf("lane %0d clock rose %.3f ns after core edge %0d", lane,
                                                $realtime - edge_time, edge_number));
        count(!seen[lane][edge_number], $sformatf("lane %0d clock rose twice at core edge %0d", lane, edge_number));
        seen[lane][edge_number] = 1'b1;
      end
  end

  always @(posedge control_clock)
    control_rise_time = $realtime;

  // With zero-delay cells every flop output moves in the time step of its clock edge, so a change
  // at any other time is a fault of its own.
  always @(request_bits)
    if (crossing_checked) begin
      count($realtime == edge_time, $sformatf("request flops changed %.3f ns after a core edge", $realtime - edge_time));
      request_change_time = $realtime;
    end

  always @(response_bits)
    if (crossing_checked) begin
      count($realtime == edge_time, $sformatf("response flops changed %.3f ns after a core edge", $realtime - edge_time));
      response_change_time = $realtime;
    end

  function automatic void open_access(bit write, logic [15:0] address, int handshake);
    count(!access_open, $sformatf("address handshake of %h while an access is open", address));
    access_open = 1'b1;
    access_write = write;
    access_address = address;
    access_edge = handshake + 2;
  endfunction

  // ports in the cycle that ends at core edge n, with what each event gives the lane clocks
  function automatic void sample_edge(int n);
    road_taken = (road_valid === 1'b1 && road_ready === 1'b1);
    if (road_taken) begin
      int lane;
      lane = next_lane();
      count(lane >= 0, "road taken with no lane enabled");
      if (lane >= 0 && pin_low_at[n - 1]) begin
        // taken at e+1 and flushed by the reset before it reaches a lane
        roads_flushed++;
      end else if (lane >= 0) begin
        if (n - last_road == 3 && lane != last_lane)
          roads_three_apart++;
        if (n - last_road_at[lane] == 44)
          roads_joined++;
        if (n - last_road_at[lane] == 45)
          roads_one_edge_apart++;
        last_lane = lane;
        last_road = n;
        last_road_at[lane] = n;
        roads_to[lane]++;
        for (int k = n + 4; k <= n + 47; k++)
          road_edges[lane][k] = 1'b1;
      end
    end

    // the pin sampled low at n forces every lane clock on at n+2 and flushes the lanes, so no
    // road edge is left after n+1
    pin_low_at[n] = (rst_n !== 1'b1);
    if (pin_low_at[n]) begin
      if (first_judged < 0)
        first_judged = n + 2;
      reset_edges[n + 2] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        bit cut;
        cut = 1'b0;
        for (int k = n + 2; k <= n + 47; k++) begin
          cut |= road_edges[lane][k];
          road_edges[lane][k] = 1'b0;
        end
        if (cut && !pin_low_at[n - 1])
          roads_cut_by_reset++;
      end
      if (!pin_low_at[n - 1])
        resets++;
      lane_mask = (1 << LANES) - 1;
      last_lane = -1;
    end

    // a table access carried out at the edge after its address handshake runs the lanes that
    // it reaches at the edge after that, and is known to be carried out by its OKAY
    control_edge = (ctrl_phase === 1'b1);
    if (control_edge) begin
      if (access_open && ((access_write && axi_bvalid === 1'b1) || (!access_write && axi_rvalid === 1'b1))) begin
        int reached;
        reached = table_lanes(access_address, access_write);
        // A table read carried out at e or e+1 of a core reset is ended with SLVERR after its RAM
        // access, so there the bench's plan says whether it was carried out.
        if ((access_write ? axi_bresp : axi_rresp) == OKAY
            || (!access_write && access_planned && (pin_low_at[access_edge - 1] || pin_low_at[access_edge - 2])
                && !pin_low_at[access_edge - 3])) begin
          for (int lane = 0; lane < LANES; lane++)
            if (reached[lane]) begin
              table_edges[lane][access_edge] = 1'b1;
              table_edges_of[lane]++;
            end
        end else if (reached != 0) begin
          refused_table_accesses++;
        end
        access_open = 1'b0;
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        aw_taken = n;
        open_access(1'b1, axi_awaddr, n);
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        ar_taken = n;
        open_access(1'b0, axi_araddr, n);
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        b_taken = n;
        response = axi_bresp;
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        r_taken = n;
        read_data = axi_rdata;
        response = axi_rresp;
      end
    end
  endfunction

  // every lane either pulsed at edge n or not, as the statement says
  function automatic void judge(int n);
    count(!access_open || access_edge > n, $sformatf("table access of %h unanswered at the verdict on edge %0d",
                                                     access_address, n));
    for (int lane = 0; lane < LANES; lane++) begin
      bit expected;
      string causes;
      expected = reset_edges[n] | road_edges[lane][n] | table_edges[lane][n];
      if (expected)
        running_edges[lane]++;
      else
        still_edges[lane]++;
      causes = "";
      if (reset_edges[n])
        causes = " the core reset";
      if (road_edges[lane][n])
        causes = {causes, causes == "" ? "" : " and", " a road"};
      if (table_edges[lane][n])
        causes = {causes, causes == "" ? "" : " and", " a table access"};
      if (seen[lane][n] != expected) begin
        differing_edges[lane]++;
        if (first_difference[lane] < 0)
          first_difference[lane] = n;
      end
      count_at(seen[lane][n] == expected, n, $sformatf("lane %0d clock %s, where it must %s", lane,
                                                       seen[lane][n] ? "pulsed" : "still",
                                                       expected ? {"run for", causes} : "be still"));
    end
  endfunction

  function automatic void judge_to(int last);
    if (first_judged < 0)
      return;
    for (int n = (judged_to < first_judged ? first_judged : judged_to + 1); n <= last; n++)
      judge(n);
    if (last > judged_to)
      judged_to = last;
  endfunction

  // each core edge: crossing, verdicts, and the lane clocks at rest in the low phase
  function automatic void check_edge();
    bit control_rose;
    control_rose = control_rise_time == edge_time;
    if (crossing_checked && request_change_time == edge_time) begin
      request_changes++;
      count(control_rose, "request flops changed at a core edge at which the control clock did not rise");
    end
    if (crossing_checked && response_change_time == edge_time) begin
      response_changes++;
      count(!control_rose, "response flops changed at a core edge at which the control clock rose");
    end
    if (first_judged >= 0 && edge_number >= first_judged)
      count(!$isunknown(lane_clock), $sformatf("lane clocks %b just after edge %0d", lane_clock, edge_number));
    judge_to(edge_number - VERDICT_LAG);
  endfunction

  function automatic void check_low_phase();
    if (first_judged >= 0 && edge_number >= first_judged)
      count(lane_clock === '0, $sformatf("lane clocks %b while clk is low after edge %0d", lane_clock, edge_number));
  endfunction

  function automatic void finish_run();
    judge_to(edge_number);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d roads, %0d table edges, %0d edges running, %0d still, %0d differing%s", lane,
               roads_to[lane], table_edges_of[lane], running_edges[lane], still_edges[lane], differing_edges[lane],
               first_difference[lane] >= 0 ? $sformatf(" (first at edge %0d)", first_difference[lane]) : "");
    $display("roads: %0d three edges apart to two lanes, %0d joined, %0d one still edge apart, %0d cut by a reset, %0d flushed by one",
             roads_three_apart, roads_joined, roads_one_edge_apart, roads_cut_by_reset, roads_flushed);
    $display("core resets: %0d, table accesses refused: %0d, edges judged: %0d to %0d", resets,
             refused_table_accesses, first_judged, judged_to);
    $display("crossing: request flops changed at %0d edges, response flops at %0d", request_changes,
             response_changes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "lane clock check failed");
    end
  endfunction

  // clock and processor phase, with the core ports driven a quarter period after each edge
  task automatic run_clock();
    forever begin
      #(step);
      check_low_phase();
      #(3 * step);
      sample_edge(edge_number + 1);
      edge_number++;
      edge_time = $realtime;
      clk = 1'b1;
      #(step);
      check_edge();
      if (edge_number >= LAST_EDGE) begin
        count(1'b0, "watchdog");
        finish_run();
      end
      #(step);
      ctrl_phase = !ctrl_phase;
      drive_core();
      #(2 * step);
      clk = 1'b0;
    end
  endtask

  function automatic void drive_core();
    if (road_taken)
      road_valid = 1'b0;
    if (!road_valid && roads_wanted > 0 && edge_number + 1 >= last_road + road_gap) begin
      roads_wanted--;
      road_data = {8'(crossing - 2), 16'(16 * 100 + 8), 12'd0, 24'h249249, 4'd0};
      road_valid = 1'b1;
    end

    hit_valid = hits_on && ($urandom_range(2) != 0);
    for (int i = 0; i < 4; i++)
      hit_data[32 * i +: 32] = {1'b1, 3'(2 * i + ($urandom_range(1))), 8'(95 + $urandom_range(10)),
                                10'($urandom_range(1023)), 8'(crossing), 2'b00};
    if ($urandom_range(5) == 0)
      crossing = (crossing + 1) & 255;
  endfunction

  // control port master, an eighth of a period after a control edge
  task automatic control_point();
    do
      @(posedge clk);
    while (!control_edge);
    #(step);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input bit carried_out);
    int issued;
    control_point();
    issued = edge_number;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    access_planned = carried_out;
    do
      control_point();
    while (aw_taken < issued && edge_number - issued < 400);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do
      control_point();
    while (b_taken < issued && edge_number - issued < 800);
    axi_bready = 1'b0;
    count(b_taken >= issued && response == (carried_out ? OKAY : SLVERR),
          $sformatf("write to %h answered %b, not %b", address, response, carried_out ? OKAY : SLVERR));
    if (address == REG_LANE_MASK && b_taken >= issued && response == OKAY)
      lane_mask = int'(data) & ((1 << LANES) - 1);
  endtask

  task automatic axi_read(input logic [15:0] address, input bit carried_out, input bit reset_at_once = 1'b0);
    int issued;
    control_point();
    issued = edge_number;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    access_planned = carried_out;
    do
      control_point();
    while (ar_taken < issued && edge_number - issued < 400);
    // the pin is then first sampled low at the edge at which the read is carried out
    if (reset_at_once)
      rst_n = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do
      control_point();
    while (r_taken < issued && edge_number - issued < 800);
    axi_rready = 1'b0;
    count(r_taken >= issued && response == (carried_out && !reset_at_once ? OKAY : SLVERR),
          $sformatf("read of %h answered %b, not %b", address, response, carried_out && !reset_at_once ? OKAY : SLVERR));
  endtask

  function automatic logic [15:0] table_address(int lane, int word);
    return TABLE_BASE + 16'(16'h0400 * lane) + 16'(4 * word);
  endfunction

  function automatic logic [31:0] table_word(int lane, int word);
    return 32'h0102_0304 * (lane + 1) + 32'(word);
  endfunction

  // a table read that is carried out returns the word last written
  task automatic table_read(input int lane, input int word, input logic [31:0] expected, input bit carried_out);
    axi_read(table_address(lane, word), carried_out);
    if (carried_out)
      count(read_data == expected, $sformatf("lane %0d table word %0d reads %h, not %h", lane, word, read_data, expected));
  endtask

  task automatic core_reset(input bit pin_low = 1'b0);
    if (!pin_low) begin
      @(posedge clk);
      #(3 * step);
      rst_n = 1'b0;
    end
    repeat (6) @(posedge clk);
    #(3 * step);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic send_roads(input int count_of_roads, input int gap);
    road_gap = gap;
    roads_wanted = count_of_roads;
    wait (roads_wanted == 0 && !road_valid);
  endtask

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    step = real'($rtoi(period_ns * 125.0 + 0.5)) / 1000.0;
    void'($urandom(1));
    for (int lane = 0; lane < LANES; lane++) begin
      roads_to[lane] = 0;
      last_road_at[lane] = -1000;
      table_edges_of[lane] = 0;
      running_edges[lane] = 0;
      still_edges[lane] = 0;
      differing_edges[lane] = 0;
      first_difference[lane] = -1;
    end

    fork
      run_clock();
    join_none

    // both resets from an unknown start; lane clocks are judged from the core reset's first edge
    #(step);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(3 * step);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(3 * step);
    ctrl_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    crossing_checked = 1'b1;

    // idle with hits arriving
    hits_on = 1'b1;
    repeat (40) @(posedge clk);
    axi_read(REG_LANES, 1'b1);
    count(read_data == 32'(LANES), $sformatf("LANES reads %0d, the probes were written for %0d", read_data, LANES));

    // table accesses while idle: one lane, all lanes, back to back, and refused ones
    axi_write(table_address(3, 5), table_word(3, 5), 1'b1);
    table_read(3, 5, table_word(3, 5), 1'b1);
    axi_write(TABLE_BROADCAST + 16'h0018, 32'h0506_0708, 1'b1);
    table_read(9, 6, 32'h0506_0708, 1'b1);
    axi_write(table_address(0, 7), table_word(0, 7), 1'b1);
    table_read(0, 7, table_word(0, 7), 1'b1);
    table_read(5, 6, 32'h0506_0708, 1'b1);
    axi_write(table_address(LANES, 2), 32'h0badcafe, 1'b0);
    axi_read(TABLE_BROADCAST + 16'h0008, 1'b0);
    axi_read(REG_STATUS, 1'b1);
    repeat (30) @(posedge clk);

    // roads three apart over lanes 0, 2, 6 and 9, with table accesses refused while they run
    axi_write(REG_LANE_MASK, 32'h245 & ((1 << LANES) - 1), 1'b1);
    axi_write(REG_ENABLE, 32'd1, 1'b1);
    fork
      send_roads(6, 0);
      begin
        wait (last_road > 0);
        axi_write(table_address(2, 1), table_word(2, 1), 1'b0);
        table_read(6, 6, 32'h0506_0708, 1'b0);
        axi_write(TABLE_BROADCAST + 16'h0004, 32'h0, 1'b0);
      end
    join
    axi_write(REG_ENABLE, 32'd0, 1'b1);
    table_read(0, 7, table_word(0, 7), 1'b0);
    repeat (120) @(posedge clk);
    table_read(2, 6, 32'h0506_0708, 1'b1);

    // roads to lane 3 alone: 32 edges apart, then 44, 45 and 47
    axi_write(REG_LANE_MASK, 32'h8 & ((1 << LANES) - 1), 1'b1);
    axi_write(REG_ENABLE, 32'd1, 1'b1);
    send_roads(2, 0);
    send_roads(1, 44);
    send_roads(1, 45);
    send_roads(1, 47);
    axi_write(REG_ENABLE, 32'd0, 1'b1);
    repeat (80) @(posedge clk);
    table_read(3, 5, table_word(3, 5), 1'b1);

    // a table read carried out as a core reset starts, a core reset while idle with a table read
    // at once after it, then every lane in turn and a core reset among the roads
    axi_read(table_address(8, 6), 1'b1, 1'b1);
    core_reset(1'b1);
    repeat (20) @(posedge clk);
    core_reset();
    table_read(4, 6, 32'h0506_0708, 1'b1);
    repeat (30) @(posedge clk);
    axi_write(REG_ENABLE, 32'd1, 1'b1);
    fork
      send_roads(2 * LANES, 0);
      begin
        wait (roads_to[4] > 0);
        core_reset();
        repeat (8) @(posedge clk);
        axi_write(REG_ENABLE, 32'd1, 1'b1);
      end
    join
    repeat (40) @(posedge clk);
    axi_write(REG_ENABLE, 32'd0, 1'b1);
    repeat (80) @(posedge clk);
    table_read(9, 6, 32'h0506_0708, 1'b1);
    hits_on = 1'b0;
    repeat (60) @(posedge clk);

    // the run must have reached every rule of the statement
    for (int lane = 0; lane < LANES; lane++)
      count(still_edges[lane] > 200 && running_edges[lane] > 60 && roads_to[lane] > 0,
            $sformatf("lane %0d judged at %0d still and %0d running edges, with %0d roads", lane,
                      still_edges[lane], running_edges[lane], roads_to[lane]));
    count(table_edges_of[0] == 3 && table_edges_of[3] == 4 && table_edges_of[4] == 2 && table_edges_of[8] == 2,
          "table accesses carried out not as planned");
    count(refused_table_accesses == 4, $sformatf("%0d table accesses refused, not 4", refused_table_accesses));
    count(roads_three_apart > 0 && roads_joined > 0 && roads_one_edge_apart > 0 && roads_cut_by_reset > 0,
          "road spacing or reset cut not reached");
    count(resets == 4, $sformatf("%0d core resets, not 4", resets));
    count(request_changes >= 10 && response_changes >= 10,
          $sformatf("crossing seen changing at only %0d request and %0d response edges", request_changes,
                    response_changes));
    finish_run();
  end

endmodule
