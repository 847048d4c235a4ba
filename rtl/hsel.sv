module hsel #(
  parameter int LANES = 10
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

  import hsel_pkg::*;

  logic                                   core_rst_n;
  logic                                   ctrl_rst_n_sync;
  logic                                   phase_q;
  logic                                   clk_ctrl;
  logic                                   core_running;

  logic                                   road_ready_flop;
  logic                                   fit_valid_flop;
  logic                                   slave_awready;
  logic                                   slave_wready;
  logic                                   slave_bvalid;
  logic                                   slave_arready;
  logic                                   slave_rvalid;

  logic                                   request_valid;
  logic                                   request_tag;
  logic                                   request_write;
  logic [15:0]                            request_address;
  logic [31:0]                            request_write_data;
  logic                                   response_valid;
  logic                                   response_tag;
  logic                                   response_error;
  logic [31:0]                            response_read_data;
  logic                                   request_start;
  logic                                   extension_ok;
  logic [31:0]                            extension_read_data;
  logic [127:0]                           hit_data_masked;

  logic                                   enable;
  logic [LANES-1:0]                       lane_mask;
  params_t                                params;
  logic [LANES-1:0]                       table_enable;
  logic                                   table_write;
  logic [7:0]                             table_address;
  logic [31:0]                            table_write_data;
  logic [LANES-1:0][31:0]                 table_read_data;

  logic [NUM_LAYERS-1:0]                  write_enable;
  logic [NUM_LAYERS-1:0][6:0]             write_address;
  logic [NUM_LAYERS-1:0][63:0]            write_data;
  logic [NUM_LAYERS-1:0][63:0]            write_mask;
  logic [NUM_LAYERS-1:0]                  write_way;
  logic [TAG_BITS-1:0]                    newest_tag;
  logic                                   newest_known;
  logic [NUM_LAYERS-1:0][127:0][1:0]      fill_bits;
  logic [2:0]                             hits_stored_count;
  logic [2:0]                             hits_dropped_count;

  logic [NUM_LAYERS-1:0]                  read_enable;
  logic [NUM_LAYERS-1:0][6:0]             read_address;
  logic [NUM_LAYERS-1:0][63:0]            read_data;
  logic [2*NUM_LAYERS-1:0]                word_valid;
  logic [LANES-1:0]                       lane_write_a;
  logic [LANES-1:0]                       lane_write_b;
  logic [TAG_BITS-1:0]                    road_tag;
  logic [INTERCEPT_BITS-1:0]              road_intercept;
  logic [SLOPE_BITS-1:0]                  road_slope;
  logic [SEQ_BITS-1:0]                    road_sequence;
  logic                                   road_accepted;
  logic                                   busy;
  logic                                   masked_flag;

  logic [2*NUM_LAYERS*HIT_BITS-1:0]       candidate_data;
  logic [2*NUM_LAYERS-1:0]                candidate_valid;
  logic [LANES-1:0]                       candidate_write_a;
  logic [LANES-1:0]                       candidate_write_b;
  logic [TAG_BITS-1:0]                    candidate_tag;
  logic [INTERCEPT_BITS-1:0]              candidate_intercept;
  logic [SLOPE_BITS-1:0]                  candidate_slope;
  logic [SEQ_BITS-1:0]                    candidate_sequence;

  logic [LANES-1:0]                       list_done;
  logic [LANES-1:0][RECORD_BITS-1:0]      list_record;
  logic [LANES-1:0][SEQ_BITS-1:0]         list_sequence;
  logic                                   list_written;
  logic [8:0]                             outstanding;
  logic                                   list_sent;

  // resets
  hsel_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_rst_n)
  );

  hsel_reset_sync u_ctrl_reset (
    .clk        (clk_ctrl),
    .reset_n_in (ctrl_rst_n),
    .test_mode  (test_mode),
    .reset_n_out(ctrl_rst_n_sync)
  );

  // control clock
  // phase_q is ctrl_phase one cycle late, and its inverse opens the gate for exactly the
  // processor's control edges. the flop has no reset, which keeps both resets off the clock
  always_ff @(posedge clk) begin
    phase_q <= ctrl_phase;
  end

  hsel_clock_gate u_ctrl_gate (
    .clk        (clk),
    .enable     (~phase_q),
    .test_enable(scan_en),
    .gated_clk  (clk_ctrl)
  );

  // The slave's view of the core reset changes only at core edges that are not control edges
  // (phase_q high), so the slave never samples it at an edge at which it changes. It needs no
  // reset of its own, since it follows the core reset from the first such edge.
  always_ff @(posedge clk) begin
    if (phase_q) begin
      core_running <= core_rst_n;
    end
  end

  // ports that take or offer a transfer close with the synchronized reset
  assign road_ready = road_ready_flop & core_rst_n;
  assign fit_valid = fit_valid_flop & core_rst_n;
  assign axi_awready = slave_awready & ctrl_rst_n_sync;
  assign axi_wready = slave_wready & ctrl_rst_n_sync;
  assign axi_bvalid = slave_bvalid & ctrl_rst_n_sync;
  assign axi_arready = slave_arready & ctrl_rst_n_sync;
  assign axi_rvalid = slave_rvalid & ctrl_rst_n_sync;

  // hit store
  hsel_layer_mask u_layer_mask (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .hit_valid         (hit_valid),
    .hit_data          (hit_data),
    .hit_data_masked   (hit_data_masked),
    .request_start     (request_start),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .response_ok       (extension_ok),
    .response_read_data(extension_read_data),
    .masked_flag       (masked_flag)
  );

  hsel_hit_writer u_hit_writer (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .hit_valid         (hit_valid),
    .hit_data          (hit_data_masked),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_mask        (write_mask),
    .write_way         (write_way),
    .newest_tag        (newest_tag),
    .newest_known      (newest_known),
    .fill_bits         (fill_bits),
    .hits_stored_count (hits_stored_count),
    .hits_dropped_count(hits_dropped_count)
  );

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : buffers
    hsel_hit_buffer u_buffer (
      .clk          (clk),
      .write_enable (write_enable[l]),
      .write_address(write_address[l]),
      .write_data   (write_data[l]),
      .write_mask   (write_mask[l]),
      .read_enable  (read_enable[l]),
      .read_address (read_address[l]),
      .read_data    (read_data[l])
    );
  end

  // dispatch and fetch
  hsel_dispatcher #(
    .LANES(LANES)
  ) u_dispatcher (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .road_valid    (road_valid),
    .road_ready    (road_ready_flop),
    .road_data     (road_data),
    .enable        (enable),
    .lane_mask     (lane_mask),
    .outstanding   (outstanding),
    .list_written  (list_written),
    .newest_tag    (newest_tag),
    .newest_known  (newest_known),
    .fill_bits     (fill_bits),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_way     (write_way),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .word_valid    (word_valid),
    .lane_write_a  (lane_write_a),
    .lane_write_b  (lane_write_b),
    .road_tag      (road_tag),
    .road_intercept(road_intercept),
    .road_slope    (road_slope),
    .road_sequence (road_sequence),
    .road_accepted (road_accepted),
    .busy          (busy)
  );

  hsel_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .read_data          (read_data),
    .word_valid         (word_valid),
    .lane_write_a       (lane_write_a),
    .lane_write_b       (lane_write_b),
    .road_tag           (road_tag),
    .road_intercept     (road_intercept),
    .road_slope         (road_slope),
    .road_sequence      (road_sequence),
    .candidate_data     (candidate_data),
    .candidate_valid    (candidate_valid),
    .candidate_write_a  (candidate_write_a),
    .candidate_write_b  (candidate_write_b),
    .candidate_tag      (candidate_tag),
    .candidate_intercept(candidate_intercept),
    .candidate_slope    (candidate_slope),
    .candidate_sequence (candidate_sequence)
  );

  // scoring lanes
  // the lanes' busy outputs have no user at this level
  // verilator lint_off PINCONNECTEMPTY
  for (genvar i = 0; i < LANES; i++) begin : lanes
    hsel_lane #(
      .INDEX(i)
    ) u_lane (
      .clk                (clk),
      .core_rst_n         (core_rst_n),
      .scan_en            (scan_en),
      .params             (params),
      .candidate_write_a  (candidate_write_a[i]),
      .candidate_write_b  (candidate_write_b[i]),
      .candidate_data     (candidate_data),
      .candidate_valid    (candidate_valid),
      .candidate_tag      (candidate_tag),
      .candidate_intercept(candidate_intercept),
      .candidate_slope    (candidate_slope),
      .candidate_sequence (candidate_sequence),
      .table_enable       (table_enable[i]),
      .table_write        (table_write),
      .table_address      (table_address),
      .table_write_data   (table_write_data),
      .table_read_data    (table_read_data[i]),
      .list_done          (list_done[i]),
      .list_record        (list_record[i]),
      .list_sequence      (list_sequence[i]),
      .busy               ()
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  // lists and fitter port
  hsel_list_store #(
    .LANES(LANES)
  ) u_list_store (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .list_done    (list_done),
    .list_record  (list_record),
    .list_sequence(list_sequence),
    .road_accepted(road_accepted),
    .list_written (list_written),
    .outstanding  (outstanding),
    .list_sent    (list_sent),
    .fit_valid    (fit_valid_flop),
    .fit_last     (fit_last),
    .fit_data     (fit_data),
    .fit_ready    (fit_ready)
  );

  // control registers
  hsel_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .handover          (phase_q),
    .request_valid     (request_valid),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .request_start     (request_start),
    .extension_ok      (extension_ok),
    .extension_read_data(extension_read_data),
    .response_valid    (response_valid),
    .response_tag      (response_tag),
    .response_error    (response_error),
    .response_read_data(response_read_data),
    .enable            (enable),
    .lane_mask         (lane_mask),
    .params            (params),
    .busy              (busy),
    .masked_flag       (masked_flag),
    .outstanding       (outstanding),
    .road_accepted     (road_accepted),
    .list_sent         (list_sent),
    .hits_stored_count (hits_stored_count),
    .hits_dropped_count(hits_dropped_count),
    .table_enable      (table_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data)
  );

  hsel_axi_slave u_axi_slave (
    .clk               (clk_ctrl),
    .ctrl_rst_n        (ctrl_rst_n_sync),
    .core_running      (core_running),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (slave_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (slave_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (slave_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (slave_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (slave_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .request_valid     (request_valid),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .response_valid    (response_valid),
    .response_tag      (response_tag),
    .response_error    (response_error),
    .response_read_data(response_read_data)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
