module hsel #(
  parameter int LANES = 8
) (
  // clock, phase and resets
  input  logic         clk,
  input  logic         ctrl_phase,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,

  // roads
  input  logic         road_valid,
  output logic         road_ready,
  input  logic [63:0]  road_data,

  // hits
  input  logic         hit_valid,
  input  logic [127:0] hit_data,

  // fitter
  output logic         fit_valid,
  output logic         fit_last,
  output logic [127:0] fit_data,
  input  logic         fit_ready,

  // control
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
