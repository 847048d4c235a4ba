module hsel_dispatcher
  import hsel_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              road_valid,
  output logic                              road_ready,
  input  logic [63:0]                       road_data,
  input  logic                              enable,
  input  logic [LANES-1:0]                  lane_mask,
  input  logic [8:0]                        outstanding,
  input  logic                              list_written,
  input  logic [TAG_BITS-1:0]               newest_tag,
  input  logic                              newest_known,
  input  logic [NUM_LAYERS-1:0][127:0][1:0] fill_bits,
  input  logic [NUM_LAYERS-1:0]             write_enable,
  input  logic [NUM_LAYERS-1:0][6:0]        write_address,
  input  logic [NUM_LAYERS-1:0]             write_way,
  output logic [NUM_LAYERS-1:0]             read_enable,
  output logic [NUM_LAYERS-1:0][6:0]        read_address,
  output logic [2*NUM_LAYERS-1:0]           word_valid,
  output logic [LANES-1:0]                  lane_write_a,
  output logic [LANES-1:0]                  lane_write_b,
  output logic [TAG_BITS-1:0]               road_tag,
  output logic [INTERCEPT_BITS-1:0]         road_intercept,
  output logic [SLOPE_BITS-1:0]             road_slope,
  output logic [SEQ_BITS-1:0]               road_sequence,
  output logic                              road_accepted,
  output logic                              busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LANE_PERIOD = 32;
  localparam int SPACING = 3;

  logic                                    handshake;
  logic                                    accepted;
  logic                                    fetch_b;
  // verilator lint_off UNUSEDSIGNAL
  road_t                                   road_in;
  // verilator lint_on UNUSEDSIGNAL
  logic [TAG_BITS-1:0]                     port_tag;
  logic [INTERCEPT_BITS-1:0]               port_intercept;
  logic [SLOPE_BITS-1:0]                   port_slope;
  logic [NUM_LAYERS*WINDOW_START_BITS-1:0] port_window_start;
  logic [TAG_BITS-1:0]                     held_tag;
  logic [NUM_LAYERS*WINDOW_START_BITS-1:0] held_window_start;
  logic [LANE_BITS-1:0]                    last_lane;
  logic [LANE_BITS-1:0]                    chosen_lane;
  logic [LANE_BITS-1:0]                    following_lane;
  logic                                    following_found;
  logic [LANE_BITS-1:0]                    next_lane;
  logic                                    next_found;
  logic [LANES-1:0][4:0]                   lane_wait;
  logic [LANES-1:0]                        lane_free;
  logic                                    next_free;
  logic                                    ready_next;
  logic [SEQ_BITS-1:0]                     sequence_count;
  logic [5:0]                              in_flight;
  logic [5:0]                              in_flight_next;
  logic [TAG_BITS-1:0]                     fetch_tag;
  logic [TAG_BITS-1:0]                     distance;
  logic                                    in_window;
  logic [2*NUM_LAYERS-1:0]                 valid_next;

  assign handshake = road_valid & road_ready;

  // port register, without the zero bits
  assign road_in = road_data;

  always_ff @(posedge clk) begin
    port_tag <= road_in.tag;
    port_intercept <= road_in.intercept;
    port_slope <= road_in.slope;
    port_window_start <= road_in.window_start;
  end

  // round robin over the enabled lanes
  // the next lane is registered, since no road is taken in the two edges after the last one
  always_comb begin
    logic [LANES-1:0] above;
    for (int k = 0; k < LANES; k++) begin
      above[k] = lane_mask[k] & (LANE_BITS'(k) > last_lane);
    end
    following_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (lane_mask[k]) begin
        following_lane = LANE_BITS'(k);
      end
    end
    for (int k = LANES - 1; k >= 0; k--) begin
      if (above[k]) begin
        following_lane = LANE_BITS'(k);
      end
    end
    following_found = |lane_mask;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      next_lane <= '0;
      next_found <= 1'b0;
    end else begin
      next_lane <= following_lane;
      next_found <= following_found;
    end
  end

  // a lane index past LANES selects no lane, so the index never reads past the array
  always_comb begin
    next_free = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lane_free[k] = lane_wait[k] == '0;
      if (next_lane == LANE_BITS'(k)) begin
        next_free = lane_free[k];
      end
    end
  end

  // acceptance, decided one edge ahead
  // enable, mask and outstanding count are therefore a cycle old when a road is taken. an
  // acceptance at this edge or the one before blocks the next edge, which keeps roads three apart
  assign ready_next = enable
                    & (outstanding < 9'd256)
                    & next_found
                    & next_free
                    & ~handshake
                    & ~accepted;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      road_ready <= 1'b0;
      chosen_lane <= '0;
      last_lane <= LANE_BITS'(LANES - 1);
      accepted <= 1'b0;
      fetch_b <= 1'b0;
    end else begin
      road_ready <= ready_next;
      chosen_lane <= next_lane;
      if (handshake) begin
        last_lane <= chosen_lane;
      end
      accepted <= handshake;
      fetch_b <= accepted;
    end
  end

  // lane period
  // the count starts one edge after acceptance and is read one edge ahead, hence three short
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_wait <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (accepted && last_lane == LANE_BITS'(k)) begin
          lane_wait[k] <= 5'(LANE_PERIOD - SPACING);
        end else if (lane_wait[k] != '0) begin
          lane_wait[k] <= lane_wait[k] - 5'd1;
        end
      end
    end
  end

  // sequence number and roads in flight
  always_comb begin
    in_flight_next = in_flight;
    if (accepted && !list_written) begin
      in_flight_next = in_flight + 6'd1;
    end else if (!accepted && list_written) begin
      in_flight_next = in_flight - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sequence_count <= '0;
      in_flight <= '0;
      busy <= 1'b0;
    end else begin
      if (accepted) begin
        sequence_count <= sequence_count + 1'b1;
      end
      in_flight <= in_flight_next;
      busy <= handshake | (in_flight_next != '0);
    end
  end

  assign road_accepted = accepted;

  // road held for word B and the crossbar
  always_ff @(posedge clk) begin
    if (accepted) begin
      held_tag <= port_tag;
      held_window_start <= port_window_start;
      road_intercept <= port_intercept;
      road_slope <= port_slope;
      road_sequence <= sequence_count;
    end
  end

  assign road_tag = held_tag;

  // word A is read at the edge after acceptance, word B one edge later
  always_comb begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      read_enable[l] = accepted | fetch_b;
      if (accepted) begin
        read_address[l] = {port_tag[3:0], port_window_start[3*l +: 3]};
      end else begin
        read_address[l] = {held_tag[3:0], held_window_start[3*l +: 3] + 3'd1};
      end
    end
  end

  // candidate valid bits from the store as it is before the read edge
  // a way that the hit writer fills at the read edge itself is refused because the buffer
  // returns unknown data for it
  assign fetch_tag = accepted ? port_tag : held_tag;
  assign distance = newest_tag - fetch_tag;
  assign in_window = newest_known & (distance <= 8'd15);

  always_comb begin
    logic written;
    for (int l = 0; l < NUM_LAYERS; l++) begin
      for (int w = 0; w < 2; w++) begin
        written = write_enable[l] & (write_address[l] == read_address[l]) & (write_way[l] == w[0]);
        valid_next[2*l + w] = in_window & fill_bits[l][read_address[l]][w] & ~written;
      end
    end
  end

  // valid bits and lane enables, aligned with the read data
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      word_valid <= '0;
      lane_write_a <= '0;
      lane_write_b <= '0;
    end else begin
      word_valid <= (accepted | fetch_b) ? valid_next : '0;
      for (int k = 0; k < LANES; k++) begin
        lane_write_a[k] <= accepted & (last_lane == LANE_BITS'(k));
      end
      lane_write_b <= lane_write_a;
    end
  end

endmodule
