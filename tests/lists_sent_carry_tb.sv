module lists_sent_carry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ENABLE = 16'h0004;
  localparam logic [15:0] ROADS_ACCEPTED = 16'h0010;
  localparam logic [15:0] LISTS_SENT = 16'h0014;
  localparam logic [31:0] CARRY = 32'h0008_0000;
  localparam logic [31:0] START = CARRY - 32'd3;

  logic clk = 1'b0, ctrl_phase = 1'b0, rst_n = 1'b0, ctrl_rst_n = 1'b0;
  logic road_valid = 1'b0, road_ready, hit_valid = 1'b0;
  logic [63:0] road_data = '0;
  logic [127:0] hit_data = '0, fit_data;
  logic fit_valid, fit_last, fit_ready = 1'b1;
  logic axi_awvalid = 1'b0, axi_awready, axi_wvalid = 1'b0, axi_wready;
  logic axi_bvalid, axi_bready = 1'b1, axi_arvalid = 1'b0, axi_arready, axi_rvalid, axi_rready = 1'b1;
  logic [15:0] axi_awaddr = '0, axi_araddr = '0;
  logic [31:0] axi_wdata = '0, axi_rdata;
  logic [3:0] axi_wstrb = 4'hF;
  logic [1:0] axi_bresp, axi_rresp;
  logic scan_en = 1'b0, test_mode = 1'b0;
  logic [15:0] scan_in = '0, scan_out;

  hsel dut (.*);

  real period_ns = 0.952;
  longint edge_number = 0;
  longint watchdog_edges = 5000;
  bit control_edge = 1'b0;
  int checks = 0;
  int errors = 0;

  // one access at a time: the edges of its address handshake and its response
  longint request_edge = -1;
  longint answer_edge = -1;
  logic [1:0] answer;
  logic [31:0] answer_data;
  bit road_taken = 1'b0;
  int roads_wanted = 0;
  int roads_taken = 0;
  int lists_taken = 0;

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR edge %0d: %s", edge_number, message);
    end
  endfunction

  function automatic void verdict();
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // What an edge takes is read just before it. The core pins move a quarter period after each
  // edge and the control port's an eighth after a control edge, and ctrl_phase is high in the
  // cycle before each control edge.
  task automatic run_clock();
    forever begin
      #(period_ns / 2);
      edge_number++;
      control_edge = ctrl_phase;
      road_taken = road_valid && road_ready;
      if (road_taken)
        roads_taken++;
      if (fit_valid && fit_ready && fit_last)
        lists_taken++;
      if (control_edge) begin
        if ((axi_awvalid && axi_awready && axi_wvalid && axi_wready) || (axi_arvalid && axi_arready))
          request_edge = edge_number;
        if (axi_bvalid && axi_bready) begin
          answer_edge = edge_number;
          answer = axi_bresp;
        end
        if (axi_rvalid && axi_rready) begin
          answer_edge = edge_number;
          answer = axi_rresp;
          answer_data = axi_rdata;
        end
      end
      clk = 1'b1;

      #(period_ns / 4);
      ctrl_phase = !ctrl_phase;
      if (road_taken)
        road_valid = 1'b0;
      if (!road_valid && roads_wanted > 0) begin
        road_data = {8'(roads_taken + roads_wanted), 16'd2048, 12'd0, 24'd0, 4'd0};
        road_valid = 1'b1;
        roads_wanted--;
      end
      if (edge_number > watchdog_edges) begin
        check(1'b0, "watchdog");
        verdict();
      end

      #(period_ns / 4);
      clk = 1'b0;
    end
  endtask

  // control port master
  task automatic after_control_edge();
    do
      @(posedge clk);
    while (!control_edge);
    #(period_ns / 8);
  endtask

  task automatic access(input bit write, input logic [15:0] address, inout logic [31:0] data);
    longint issued;
    after_control_edge();
    issued = edge_number;
    axi_awaddr = address;
    axi_araddr = address;
    axi_wdata = data;
    axi_awvalid = write;
    axi_wvalid = write;
    axi_arvalid = !write;
    do
      after_control_edge();
    while (request_edge < issued);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    while (answer_edge < request_edge)
      after_control_edge();
    check(answer == 2'b00, $sformatf("%s of %h answered %b", write ? "write" : "read", address, answer));
    if (!write)
      data = answer_data;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, address, data);
    if (data === expected)
      $display("%s: %h reads %0d", what, address, data);
    check(data === expected, $sformatf("%s: %h reads %0d, expected %0d", what, address, data, expected));
  endtask

  // roads to empty hit buffers, so each list goes out with no entry
  task automatic send_lists(input int count);
    int target;
    target = lists_taken + count;
    roads_wanted = count;
    while (lists_taken < target)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
  endtask

  // The counter is started three lists below the carry into bit 19 by a deposit between two idle
  // edges, because counting up to it with lists would take some 1.7 million cycles.
  task automatic deposit_lists_sent();
    @(negedge clk);
    force dut.u_regs.lists_sent_count = START;
    #(period_ns / 8);
    release dut.u_regs.lists_sent_count;
  endtask

  initial begin
    real requested;
    logic [31:0] enable;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    fork
      run_clock();
    join_none

    // both resets, released between edges
    repeat (12)
      @(posedge clk);
    #(period_ns / 4);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (16)
      @(posedge clk);

    expect_register(LISTS_SENT, 32'd0, "after the reset");
    deposit_lists_sent();
    expect_register(LISTS_SENT, START, "after the deposit");

    enable = 32'd1;
    access(1'b1, ENABLE, enable);
    send_lists(2);
    expect_register(LISTS_SENT, CARRY - 32'd1, "below the carry");
    send_lists(3);
    expect_register(LISTS_SENT, CARRY + 32'd2, "above the carry");
    expect_register(ROADS_ACCEPTED, 32'd5, "roads");
    check(roads_taken == 5 && lists_taken == 5, $sformatf("%0d roads and %0d lists at the ports", roads_taken,
                                                           lists_taken));
    verdict();
  end

endmodule
