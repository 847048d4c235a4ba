module hsel_port_record (
  input logic         clk,
  input logic         clk_ctrl,
  input logic         road_ready,
  input logic         fit_valid,
  input logic         fit_last,
  input logic [127:0] fit_data,
  input logic         axi_awready,
  input logic         axi_wready,
  input logic         axi_bvalid,
  input logic [1:0]   axi_bresp,
  input logic         axi_arready,
  input logic         axi_rvalid,
  input logic [31:0]  axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic [15:0]  scan_out
);

  string path;
  int file = 0;
  longint edge_index = 0;
  bit control_rose = 1'b0;

  initial begin
    if (!$value$plusargs("port_record=%s", path))
      $fatal(1, "port record: no +port_record=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port record: %s cannot be written", path);
    $fdisplay(file, "# edge kind clk_ctrl_rose road_ready fit_valid fit_last fit_data axi_awready axi_wready",
              " axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp scan_out");
  end

  function automatic void write_line(string kind, string control);
    $fdisplay(file, "%0d %s %s %b %b %b %h %b %b %b %b %b %b %h %b %h", edge_index, kind, control, road_ready,
              fit_valid, fit_last, fit_data, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid,
              axi_rdata, axi_rresp, scan_out);
  endfunction

  // A rise line holds the ports as the edge samples them, since every register of the block
  // updates after it. A fall line shows what moved inside the cycle (the reset pins act
  // directly in test mode), and whether the control clock rose at that cycle's edge. That flag
  // is never read at the rise itself, where its update races the sample.
  always @(posedge clk) begin
    edge_index++;
    write_line("r", "-");
  end

  always @(posedge clk_ctrl)
    control_rose = 1'b1;

  always @(negedge clk) begin
    write_line("f", control_rose ? "1" : "0");
    control_rose = 1'b0;
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", edge_index);
      $fclose(file);
    end
  end

endmodule

bind hsel hsel_port_record u_port_record (.*);
