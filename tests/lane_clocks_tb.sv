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

  real period_ns = 0.952;
  real step;
  longint edge_number = 0;
  longint watchdog_edges = 6000;
  int passed = 0;
  int failed = 0;

  // core reset as the synchronizer sees rst_n
  bit pin_sampled = 1'b1;
  bit in_reset = 1'b0;
  longint reset_start = -1;
  longint reset_end = -1;
  bit checking = 1'b0;

  // what each lane may and must do
  longint pulses [LANES];
  longint pulses_seen [LANES];
  longint allowed_until [LANES];
  longint running_from [LANES];
  longint running_until [LANES];
  int lane_mask = 0;
  int last_lane = -1;
  int roads_to [LANES];
  int idle_checks [LANES];
  int running_checks [LANES];

  // crossing between the core and the control slave
  realtime edge_time = -1.0;
  realtime control_rise_time = -2.0;
  realtime request_change_time = -1.0;
  realtime response_change_time = -1.0;
  int request_changes = 0;
  int response_changes = 0;

  // control port
  longint aw_taken = -1;
  longint b_taken = -1;
  longint ar_taken = -1;
  longint r_taken = -1;
  logic [31:0] read_data;
  logic [1:0] response;
  int roads_wanted = 0;
  bit road_taken = 1'b0;
  bit hits_on = 1'b0;
  int crossing = 0;

  function automatic void count(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("ERROR edge %0d: %s", edge_number, message);
    end
  endfunction

  function automatic void allow(int lane, longint last_edge);
    if (last_edge > allowed_until[lane])
      allowed_until[lane] = last_edge;
  endfunction

  function automatic void allow_all(longint last_edge);
    for (int lane = 0; lane < LANES; lane++)
      allow(lane, last_edge);
  endfunction

  function automatic int next_lane();
    for (int offset = 1; offset <= LANES; offset++)
      if (lane_mask[(last_lane + offset) % LANES])
        return (last_lane + offset) % LANES;
    return -1;
  endfunction

  function automatic void finish_run();
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d roads, %0d idle edges still, %0d busy edges running", lane, roads_to[lane],
               idle_checks[lane], running_checks[lane]);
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

  for (genvar lane = 0; lane < LANES; lane++) begin : counters
    always @(posedge lane_clock[lane])
      pulses[lane]++;
  end

  always @(posedge control_clock)
    control_rise_time = $realtime;

  // With zero-delay cells every flop output moves in the time step of its clock edge, so a change
  // at any other time is a fault of its own.
  always @(request_bits)
    if (checking) begin
      count($realtime == edge_time, $sformatf("request flops changed %.3f ns after a core edge", $realtime - edge_time));
      request_change_time = $realtime;
    end

  always @(response_bits)
    if (checking) begin
      count($realtime == edge_time, $sformatf("response flops changed %.3f ns after a core edge", $realtime - edge_time));
      response_change_time = $realtime;
    end

  // each lane either pulsed at this edge or not, judged an eighth of a period later
  task automatic judge_edge(longint edge_index);
    bit control_rose;
    #(step);
    control_rose = control_rise_time == edge_time;
    if (checking && request_change_time == edge_time) begin
      request_changes++;
      count(control_rose, "request flops changed at a core edge at which the control clock did not rise");
    end
    if (checking && response_change_time == edge_time) begin
      response_changes++;
      count(!control_rose, "response flops changed at a core edge at which the control clock rose");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bit pulsed;
      pulsed = pulses[lane] != pulses_seen[lane];
      pulses_seen[lane] = pulses[lane];
      if (!checking)
        continue;
      if (edge_index >= running_from[lane] && edge_index <= running_until[lane]) begin
        running_checks[lane]++;
        count(pulsed, $sformatf("lane %0d clock still while it must run", lane));
      end else if (edge_index > allowed_until[lane]) begin
        idle_checks[lane]++;
        count(!pulsed, $sformatf("lane %0d clock pulsed while the lane is idle", lane));
      end
    end
  endtask

  always @(posedge clk) begin
    bit control_edge;
    edge_number++;
    control_edge = (ctrl_phase === 1'b1);

    // the synchronized reset falls after edge e+1 and rises after R, and the gates are forced on
    // in between
    if (in_reset == pin_sampled) begin
      in_reset = !pin_sampled;
      if (in_reset) begin
        reset_start = edge_number + 1;
        for (int lane = 0; lane < LANES; lane++) begin
          running_from[lane] = reset_start;
          running_until[lane] = longint'(1) << 40;
        end
        allow_all(longint'(1) << 40);
        last_lane = -1;
      end else begin
        reset_end = edge_number;
        for (int lane = 0; lane < LANES; lane++) begin
          running_until[lane] = reset_end;
          allowed_until[lane] = reset_end + 2;
        end
      end
    end
    // a netlist whose reset asserts at once may open the gates from the edge that samples the pin
    if (pin_sampled && rst_n !== 1'b1)
      allow_all(longint'(1) << 40);
    pin_sampled = (rst_n === 1'b1);

    // a road is scored in its lane from about a+5 to a+46
    road_taken = (road_valid === 1'b1 && road_ready === 1'b1);
    if (road_taken) begin
      int lane;
      lane = next_lane();
      count(lane >= 0, "road taken with no lane enabled");
      if (lane >= 0) begin
        last_lane = lane;
        roads_to[lane]++;
        allow(lane, edge_number + 60);
        running_from[lane] = edge_number + 6;
        running_until[lane] = edge_number + 36;
      end
    end

    if (control_edge) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
        aw_taken = edge_number;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        ar_taken = edge_number;
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
        b_taken = edge_number;
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        r_taken = edge_number;
        read_data = axi_rdata;
        response = axi_rresp;
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
        response = axi_bresp;
    end

    fork
      judge_edge(edge_number);
    join_none

    if (edge_number > watchdog_edges) begin
      count(1'b0, "watchdog");
      finish_run();
    end
  end

  // clock and processor phase, with the core ports driven a quarter period after each edge
  task automatic run_clock();
    forever begin
      #(4 * step);
      edge_time = $realtime;
      clk = 1'b1;
      #(2 * step);
      ctrl_phase = !ctrl_phase;
      drive_core();
      #(2 * step);
      clk = 1'b0;
    end
  endtask

  function automatic void drive_core();
    if (road_taken)
      road_valid = 1'b0;
    if (!road_valid && roads_wanted > 0) begin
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
    while (ctrl_phase !== 1'b1);
    #(step);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input int lane);
    longint issued;
    control_point();
    issued = edge_number;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do
      control_point();
    while (aw_taken < issued && edge_number - issued < 400);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    if (lane >= 0 && lane < LANES)
      allow(lane, edge_number + 400);
    if (lane == LANES)
      allow_all(edge_number + 400);
    do
      control_point();
    while (b_taken < issued && edge_number - issued < 800);
    axi_bready = 1'b0;
    count(b_taken >= issued && response == 2'b00, $sformatf("write to %h answered %b", address, response));
    if (lane >= 0 && lane < LANES)
      allowed_until[lane] = b_taken + 2;
    if (lane == LANES)
      for (int i = 0; i < LANES; i++)
        allowed_until[i] = b_taken + 2;
  endtask

  task automatic axi_read(input logic [15:0] address, input int lane);
    longint issued;
    control_point();
    issued = edge_number;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do
      control_point();
    while (ar_taken < issued && edge_number - issued < 400);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    if (lane >= 0)
      allow(lane, edge_number + 400);
    do
      control_point();
    while (r_taken < issued && edge_number - issued < 800);
    axi_rready = 1'b0;
    count(r_taken >= issued && response == 2'b00, $sformatf("read of %h answered %b", address, response));
    if (lane >= 0)
      allowed_until[lane] = r_taken + 2;
  endtask

  // a table access to one lane makes its clock run at least once
  task automatic table_access(input bit write, input int lane);
    longint start;
    longint pulses_before;
    start = edge_number;
    pulses_before = pulses[lane];
    if (write)
      axi_write(16'h1000 + 16'(16'h0400 * lane) + 16'h0014, 32'h0102_0304 * (lane + 1), lane);
    else
      axi_read(16'h1000 + 16'(16'h0400 * lane) + 16'h0014, lane);
    count(pulses[lane] != pulses_before, $sformatf("lane %0d clock never ran for a table %s", lane, write ? "write" : "read"));
    running_checks[lane]++;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(3 * step);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(3 * step);
    rst_n = 1'b1;
    wait (!in_reset);
    repeat (4) @(posedge clk);
  endtask

  task automatic send_roads(input int count_of_roads);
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
      pulses[lane] = 0;
      pulses_seen[lane] = 0;
      allowed_until[lane] = longint'(1) << 40;
      running_from[lane] = 1;
      running_until[lane] = 0;
      roads_to[lane] = 0;
      idle_checks[lane] = 0;
      running_checks[lane] = 0;
    end

    fork
      run_clock();
    join_none

    // both resets from an unknown start, then the checks begin
    #(step);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(3 * step);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(3 * step);
    ctrl_rst_n = 1'b1;
    wait (!in_reset);
    repeat (12) @(posedge clk);
    checking = 1'b1;

    // idle with hits arriving
    hits_on = 1'b1;
    repeat (40) @(posedge clk);
    axi_read(16'h0000, -1);
    count(read_data == 32'(LANES), $sformatf("LANES reads %0d, the probes were written for %0d", read_data, LANES));

    // table accesses to a lane that the mask leaves out, to all lanes, and a read
    lane_mask = 'h245;
    axi_write(16'h0008, 32'(lane_mask), -1);
    table_access(1'b1, 3);
    axi_write(16'h4000 + 16'h0018, 32'h0506_0708, LANES);
    table_access(1'b0, 9);
    repeat (30) @(posedge clk);

    // roads on the enabled lanes only, then idle again
    axi_write(16'h0004, 32'd1, -1);
    send_roads(6);
    repeat (120) @(posedge clk);
    axi_write(16'h0004, 32'd0, -1);
    repeat (30) @(posedge clk);

    // a core reset with hits arriving, idle after it, then every lane in turn
    core_reset();
    lane_mask = (1 << LANES) - 1;
    repeat (40) @(posedge clk);
    axi_write(16'h0004, 32'd1, -1);
    send_roads(LANES + 2);
    repeat (120) @(posedge clk);
    hits_on = 1'b0;
    repeat (60) @(posedge clk);

    for (int lane = 0; lane < LANES; lane++)
      count(idle_checks[lane] > 200, $sformatf("lane %0d checked idle at only %0d edges", lane, idle_checks[lane]));
    count(roads_to[0] == 4 && roads_to[3] == 1 && roads_to[9] == 2, "roads not spread over the lanes as planned");
    count(request_changes >= 10 && response_changes >= 10,
          $sformatf("crossing seen changing at only %0d request and %0d response edges", request_changes,
                    response_changes));
    finish_run();
  end

endmodule
