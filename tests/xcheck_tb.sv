module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ports, unknown until driven
  logic         clk;
  logic         ctrl_phase;
  logic         rst_n;
  logic         ctrl_rst_n;
  logic         road_valid;
  logic         road_ready;
  logic [63:0]  road_data;
  logic         hit_valid;
  logic [127:0] hit_data;
  logic         fit_valid;
  logic         fit_last;
  logic [127:0] fit_data;
  logic         fit_ready;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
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

  real period_ns = 0.952;
  real step;
  longint edge_number = 0;
  longint watchdog_edges = 20000;
  int passed = 0;
  int failed = 0;

  // reset windows as the synchronizers see them
  bit core_in_reset = 1'b0;
  bit ctrl_in_reset = 1'b0;
  bit core_checked = 1'b0;
  bit ctrl_checked = 1'b0;
  int core_rise_edges = 0;
  int ctrl_rise_edges = 0;
  // edges of the domain's clock at which the synchronizer sampled the pin low
  int core_low_edges = 0;
  int ctrl_low_edges = 0;

  // traffic
  bit traffic = 1'b0;
  bit roads_on = 1'b0;
  int crossing = 0;
  longint roads_taken = 0;
  longint beats_taken = 0;
  longint records_taken = 0;
  int responses = 0;
  bit road_taken = 1'b0;
  longint aw_taken = -1;
  longint ar_taken = -1;
  longint b_taken = -1;
  longint r_taken = -1;

  // checks

  function automatic void count(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("ERROR edge %0d: %s", edge_number, message);
    end
  endfunction

  function automatic void expect_low(string name, logic value);
    count(value === 1'b0, $sformatf("%s is %b while its reset is asserted", name, value));
  endfunction

  function automatic void expect_known(string name, logic [15:0] value, int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, $sformatf("%b", value[i])};
    count(!$isunknown(value & 16'((32'd1 << width) - 1)), $sformatf("%s is %s after its reset", name, text));
  endfunction

  function automatic void core_outputs_low();
    expect_low("road_ready", road_ready);
    expect_low("fit_valid", fit_valid);
  endfunction

  function automatic void ctrl_outputs_low();
    expect_low("axi_awready", axi_awready);
    expect_low("axi_wready", axi_wready);
    expect_low("axi_bvalid", axi_bvalid);
    expect_low("axi_arready", axi_arready);
    expect_low("axi_rvalid", axi_rvalid);
  endfunction

  function automatic void finish_run();
    $display("%0d roads, %0d hit beats, %0d records, %0d control responses", roads_taken, beats_taken,
             records_taken, responses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "four-state check failed");
    end
  endfunction

  // sampled at each core edge, before the edge updates anything
  always @(posedge clk) begin
    bit control_edge;
    edge_number++;
    control_edge = (ctrl_phase === 1'b1);

    // The synchronized reset falls just after edge e+1 when the pin is sampled low at edge e
    // (specification, section Resets), so the outputs read before an edge are low from edge e+2.
    if (core_in_reset) begin
      if (core_low_edges >= 2)
        core_outputs_low();
      if (rst_n === 1'b0)
        core_low_edges++;
      if (rst_n === 1'b1) begin
        core_rise_edges++;
        if (core_rise_edges == 2) begin
          core_in_reset = 1'b0;
          core_checked = 1'b1;
        end
      end
    end else if (core_checked) begin
      expect_known("road_ready", 16'(road_ready), 1);
      expect_known("fit_valid", 16'(fit_valid), 1);
      expect_known("fit_last", 16'(fit_last), 1);
      expect_known("scan_out", scan_out, 16);
    end

    if (ctrl_in_reset) begin
      if (ctrl_low_edges >= 2)
        ctrl_outputs_low();
      if (ctrl_rst_n === 1'b0 && control_edge)
        ctrl_low_edges++;
      if (ctrl_rst_n === 1'b1 && control_edge) begin
        ctrl_rise_edges++;
        if (ctrl_rise_edges == 2) begin
          ctrl_in_reset = 1'b0;
          ctrl_checked = 1'b1;
        end
      end
    end else if (ctrl_checked) begin
      expect_known("axi_awready", 16'(axi_awready), 1);
      expect_known("axi_wready", 16'(axi_wready), 1);
      expect_known("axi_bvalid", 16'(axi_bvalid), 1);
      expect_known("axi_bresp", 16'(axi_bresp), 2);
      expect_known("axi_arready", 16'(axi_arready), 1);
      expect_known("axi_rvalid", 16'(axi_rvalid), 1);
      expect_known("axi_rresp", 16'(axi_rresp), 2);
    end

    // handshakes at this edge
    road_taken = (road_valid === 1'b1 && road_ready === 1'b1);
    if (road_taken)
      roads_taken++;
    if (hit_valid === 1'b1 && !core_in_reset)
      beats_taken++;
    if (fit_valid === 1'b1 && fit_ready === 1'b1 && fit_last === 1'b1)
      records_taken++;
    if (control_edge) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wready === 1'b1)
        aw_taken = edge_number;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        ar_taken = edge_number;
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
        b_taken = edge_number;
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
        r_taken = edge_number;
    end

    if (edge_number > watchdog_edges) begin
      count(1'b0, "watchdog");
      finish_run();
    end
  end

  // a reset window opens when the pin falls; the outputs are checked from the synchronized edge on
  always @(negedge rst_n) begin
    core_in_reset = 1'b1;
    core_rise_edges = 0;
    core_low_edges = 0;
  end

  always @(negedge ctrl_rst_n) begin
    ctrl_in_reset = 1'b1;
    ctrl_rise_edges = 0;
    ctrl_low_edges = 0;
  end

  // clock and processor phase
  // ctrl_phase alternates, so a core edge is a control edge when ctrl_phase was high before it
  task automatic run_clock();
    forever begin
      #(4 * step);
      clk = 1'b1;
      #(2 * step);
      ctrl_phase = !ctrl_phase;
      if (traffic)
        drive_core();
      #(2 * step);
      clk = 1'b0;
    end
  endtask

  // core ports, driven a quarter period after the edge
  function automatic bit [31:0] random_hit();
    bit [31:0] hit;
    hit = $urandom;
    hit[31] = ($urandom_range(3) != 0);
    hit[9:2] = 8'(crossing - int'($urandom_range(20)));
    hit[1:0] = 2'b00;
    return hit;
  endfunction

  function automatic void drive_core();
    if (road_taken)
      road_valid = 1'b0;
    if (!road_valid && roads_on && $urandom_range(3) != 0) begin
      road_data = {$urandom, $urandom};
      road_data[63:56] = 8'(crossing - int'($urandom_range(8)));
      road_data[3:0] = 4'd0;
      road_valid = 1'b1;
    end

    hit_valid = ($urandom_range(3) != 0);
    hit_data = {random_hit(), random_hit(), random_hit(), random_hit()};
    if ($urandom_range(7) == 0)
      crossing = (crossing + 1) & 255;

    fit_ready = ($urandom_range(9) < 7);
  endfunction

  // control port master, driven an eighth of a period after a control edge
  task automatic control_point();
    do
      @(posedge clk);
    while (ctrl_phase !== 1'b1);
    #(step);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    longint issued;
    control_point();
    issued = edge_number;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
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
    if (b_taken < issued)
      count(1'b0, $sformatf("write to %h not answered", address));
    else
      responses++;
  endtask

  task automatic axi_read(input logic [15:0] address);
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
    do
      control_point();
    while (r_taken < issued && edge_number - issued < 800);
    axi_rready = 1'b0;
    if (r_taken < issued)
      count(1'b0, $sformatf("read of %h not answered", address));
    else
      responses++;
  endtask

  // a read taken by the slave and abandoned by a control reset
  task automatic read_cut_by_reset(input logic [15:0] address);
    longint issued;
    control_point();
    issued = edge_number;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do
      control_point();
    while (ar_taken < issued && edge_number - issued < 400);
    #(2 * step);
    ctrl_rst_n = 1'b0;
    axi_arvalid = 1'b0;
    repeat (8) @(posedge clk);
    #(3 * step);
    ctrl_rst_n = 1'b1;
    wait (ctrl_checked && !ctrl_in_reset);
  endtask

  task automatic core_pulse();
    @(posedge clk);
    #(3 * step);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(3 * step);
    rst_n = 1'b1;
    wait (!core_in_reset);
  endtask

  task automatic settings();
    for (int l = 0; l < 8; l++) begin
      axi_write(16'h0040 + 16'(4 * l), 32'(37 + 64 * l));
      axi_write(16'h0060 + 16'(4 * l), 32'(l * 3));
    end
    axi_write(16'h0020, 32'd600);
    axi_write(16'h0024, 32'd20);
    axi_write(16'h0028, 32'd50);
    axi_write(16'h002C, 32'd300);
    for (int j = 0; j < 8; j++)
      axi_write(16'h4000 + 16'(4 * 32 * j + 4 * 16), 32'h4060_8070);
    axi_write(16'h0004, 32'd1);
  endtask

  task automatic accesses();
    axi_read(16'h0000);
    axi_read(16'h000C);
    axi_read(16'h0010);
    axi_read(16'h1040);
    axi_read(16'h0118);
    axi_write(16'h0020, 32'd5, 4'b0011);
    axi_read(16'h0018);
    axi_read(16'h4000);
    axi_write(16'h0008, 32'h3);
    axi_read(16'h001C);
  endtask

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    step = real'($rtoi(period_ns * 125.0 + 0.5)) / 1000.0;

    // pins idle, with the resets not yet asserted and the block unknown
    clk = 1'b0;
    ctrl_phase = 1'b0;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    road_valid = 1'b0;
    road_data = '0;
    hit_valid = 1'b0;
    hit_data = '0;
    fit_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    void'($urandom(1));

    fork
      run_clock();
    join_none

    // Both resets fall before the first edge and last the minimum pulse, four core cycles and
    // four control cycles. The control clock runs from the second core edge, which is its first
    // edge in the pulse.
    #(step);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(3 * step);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(3 * step);
    ctrl_rst_n = 1'b1;
    wait (core_checked && ctrl_checked && !core_in_reset && !ctrl_in_reset);

    // traffic, then each reset again in the middle of it
    traffic = 1'b1;
    settings();
    roads_on = 1'b1;
    repeat (3) accesses();
    core_pulse();
    axi_read(16'h000C);
    settings();
    read_cut_by_reset(16'h0014);
    accesses();
    repeat (200) @(posedge clk);
    roads_on = 1'b0;
    repeat (100) @(posedge clk);
    accesses();
    finish_run();
  end

endmodule
