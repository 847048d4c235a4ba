module hsel_axi_slave (
  input  logic        clk,
  input  logic        ctrl_rst_n,
  input  logic        core_running,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        request_valid,
  output logic        request_tag,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic        response_tag,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  // arbitration
  logic idle;
  logic write_waiting;
  logic read_waiting;
  logic take_write;
  logic take_read;
  logic last_read;

  assign idle = !axi_awready & !axi_arready & !request_valid & !axi_bvalid & !axi_rvalid;
  assign write_waiting = axi_awvalid & axi_wvalid;
  assign read_waiting = axi_arvalid;
  assign take_write = idle & write_waiting & (!read_waiting | last_read);
  assign take_read = idle & read_waiting & !take_write;

  // address handshakes
  logic write_accepted;
  logic read_accepted;
  logic strobe_error;
  logic response_match;

  assign write_accepted = axi_awready & axi_awvalid & axi_wready & axi_wvalid;
  assign read_accepted = axi_arready & axi_arvalid;
  assign strobe_error = axi_wstrb != 4'b1111;
  assign response_match = request_valid & response_valid & (response_tag == request_tag);

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      last_read <= 1'b1;
    end else begin
      axi_awready <= take_write;
      axi_wready <= take_write;
      axi_arready <= take_read;
      if (take_write) begin
        last_read <= 1'b0;
      end else if (take_read) begin
        last_read <= 1'b1;
      end
    end
  end

  // request to the core
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      request_valid <= 1'b0;
      request_tag <= 1'b0;
    end else if (request_valid) begin
      if (!core_running | response_match) begin
        request_valid <= 1'b0;
      end
    end else if ((write_accepted & !strobe_error & core_running) | (read_accepted & core_running)) begin
      request_valid <= 1'b1;
      request_tag <= !request_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accepted) begin
      request_write <= 1'b1;
      request_address <= axi_awaddr;
      request_write_data <= axi_wdata;
    end else if (read_accepted) begin
      request_write <= 1'b0;
      request_address <= axi_araddr;
    end
  end

  // responses
  logic core_done;
  logic core_error;
  logic write_done;
  logic read_done;
  logic write_error;
  logic read_error;

  assign core_done = request_valid & (!core_running | response_match);
  assign core_error = !core_running | response_error;
  assign write_done = (write_accepted & (strobe_error | !core_running)) | (core_done & request_write);
  assign read_done = (read_accepted & !core_running) | (core_done & !request_write);
  assign write_error = write_accepted | core_error;
  assign read_error = read_accepted | core_error;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= hsel_pkg::RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= hsel_pkg::RESP_OKAY;
    end else begin
      if (write_done) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_error ? hsel_pkg::RESP_SLVERR : hsel_pkg::RESP_OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (read_done) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= read_error ? hsel_pkg::RESP_SLVERR : hsel_pkg::RESP_OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      axi_rdata <= read_error ? 32'd0 : response_read_data;
    end
  end

endmodule
