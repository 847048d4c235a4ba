module hsel_regs
  import hsel_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   handover,
  input  logic                   request_valid,
  input  logic                   request_tag,
  input  logic                   request_write,
  // byte offset bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            request_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            request_write_data,
  output logic                   request_start,
  input  logic                   extension_ok,
  input  logic [31:0]            extension_read_data,
  output logic                   response_valid,
  output logic                   response_tag,
  output logic                   response_error,
  output logic [31:0]            response_read_data,
  output logic                   enable,
  output logic [LANES-1:0]       lane_mask,
  output params_t                params,
  input  logic                   busy,
  input  logic                   masked_flag,
  input  logic [8:0]             outstanding,
  input  logic                   road_accepted,
  input  logic                   list_sent,
  input  logic [2:0]             hits_stored_count,
  input  logic [2:0]             hits_dropped_count,
  output logic [LANES-1:0]       table_enable,
  output logic                   table_write,
  output logic [7:0]             table_address,
  output logic [31:0]            table_write_data,
  input  logic [LANES-1:0][31:0] table_read_data
);

  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  // new request
  logic served;
  logic served_tag;
  logic start;

  // the slave's request flops change at control edges, and handover is high only before the
  // other core edges, so the request is taken only there and never as it changes. it stays valid
  // over several such edges and is taken when its tag differs from the last one served, or after
  // the valid has been seen low (a control reset sets the tag back)
  assign start = handover & request_valid & (!served | (request_tag != served_tag));
  assign request_start = start;

  // address decode
  logic [13:0] word;
  logic [5:0]  table_lane;
  logic        select_lanes;
  logic        select_enable;
  logic        select_lane_mask;
  logic        select_status;
  logic        select_roads;
  logic        select_lists;
  logic        select_stored;
  logic        select_dropped;
  logic        select_max_drift;
  logic        select_window;
  logic        select_bonus;
  logic        select_speed;
  logic        select_z;
  logic        select_offset;
  logic        select_table;
  logic        select_broadcast;
  logic [2:0]  layer;

  assign word = request_address[15:2];
  assign select_lanes = word == REG_LANES[15:2];
  assign select_enable = word == REG_ENABLE[15:2];
  assign select_lane_mask = word == REG_LANE_MASK[15:2];
  assign select_status = word == REG_STATUS[15:2];
  assign select_roads = word == REG_ROADS_ACCEPTED[15:2];
  assign select_lists = word == REG_LISTS_SENT[15:2];
  assign select_stored = word == REG_HITS_STORED[15:2];
  assign select_dropped = word == REG_HITS_DROPPED[15:2];
  assign select_max_drift = word == REG_MAX_DRIFT[15:2];
  assign select_window = word == REG_WINDOW[15:2];
  assign select_bonus = word == REG_BONUS[15:2];
  assign select_speed = word == REG_SPEED[15:2];
  assign select_z = request_address[15:5] == REG_Z_BASE[15:5];
  assign select_offset = request_address[15:5] == REG_OFFSET_BASE[15:5];
  assign layer = request_address[4:2];

  // an address below the tables wraps to a lane index far above LANES
  assign table_lane = request_address[15:10] - TABLE_BASE[15:10];
  assign select_table = table_lane < 6'(LANES);
  assign select_broadcast = request_address[15:10] == TABLE_BROADCAST[15:10];

  // access check
  logic guard_open;
  logic select_read_only;
  logic select_parameter;
  logic write_ok;
  logic read_ok;
  logic access_ok;
  logic table_read_start;
  logic table_write_start;

  assign guard_open = !enable & !busy;
  assign select_read_only = select_lanes | select_status | select_roads | select_lists | select_stored | select_dropped;
  assign select_parameter = select_lane_mask | select_max_drift | select_window | select_bonus | select_speed | select_z | select_offset;
  assign write_ok = select_enable | (guard_open & (select_parameter | select_table | select_broadcast));
  assign read_ok = select_read_only | select_enable | select_parameter | (guard_open & select_table);
  assign access_ok = request_write ? write_ok : read_ok;
  assign table_read_start = start & !request_write & guard_open & select_table;
  assign table_write_start = start & request_write & guard_open & (select_table | select_broadcast);

  // counters
  logic        road_accepted_q;
  logic        list_sent_q;
  logic [2:0]  hits_stored_q;
  logic [2:0]  hits_dropped_q;
  logic [31:0] roads_accepted_count;
  logic [31:0] lists_sent_count;
  logic [31:0] hits_stored_total;
  logic [31:0] hits_dropped_total;

  // the increments come from units across the die and are registered before the adders, so a
  // counter shows an event one cycle after its pulse
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      road_accepted_q <= 1'b0;
      list_sent_q <= 1'b0;
      hits_stored_q <= '0;
      hits_dropped_q <= '0;
      roads_accepted_count <= '0;
      lists_sent_count <= '0;
      hits_stored_total <= '0;
      hits_dropped_total <= '0;
    end else begin
      road_accepted_q <= road_accepted;
      list_sent_q <= list_sent;
      hits_stored_q <= hits_stored_count;
      hits_dropped_q <= hits_dropped_count;
      roads_accepted_count <= roads_accepted_count + {31'd0, road_accepted_q};
      lists_sent_count <= lists_sent_count + {31'd0, list_sent_q};
      hits_stored_total <= hits_stored_total + {29'd0, hits_stored_q};
      hits_dropped_total <= hits_dropped_total + {29'd0, hits_dropped_q};
    end
  end

  // register read
  logic [31:0] register_read_data;

  always_comb begin
    register_read_data = '0;
    if (select_lanes) begin
      register_read_data[3:0] = LANE_COUNT;
    end
    if (select_enable) begin
      register_read_data[0] = enable;
    end
    if (select_lane_mask) begin
      register_read_data[LANES-1:0] = lane_mask;
    end
    if (select_status) begin
      register_read_data[0] = busy;
      register_read_data[1] = masked_flag;
      register_read_data[24:16] = outstanding;
    end
    if (select_roads) begin
      register_read_data = roads_accepted_count;
    end
    if (select_lists) begin
      register_read_data = lists_sent_count;
    end
    if (select_stored) begin
      register_read_data = hits_stored_total;
    end
    if (select_dropped) begin
      register_read_data = hits_dropped_total;
    end
    if (select_max_drift) begin
      register_read_data[DRIFT_BITS-1:0] = params.max_drift;
    end
    if (select_window) begin
      register_read_data[DRIFT_BITS-1:0] = params.window;
    end
    if (select_bonus) begin
      register_read_data[SCORE_BITS-1:0] = params.bonus;
    end
    if (select_speed) begin
      register_read_data[SPEED_BITS-1:0] = params.speed;
    end
    if (select_z) begin
      register_read_data[Z_BITS-1:0] = params.z[layer];
    end
    if (select_offset) begin
      register_read_data[OFFSET_BITS-1:0] = params.offset[layer];
    end
  end

  // register write
  logic register_write;

  assign register_write = start & request_write & write_ok;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      lane_mask <= '1;
      params <= '0;
    end else if (register_write) begin
      if (select_enable) begin
        enable <= request_write_data[0];
      end
      if (select_lane_mask) begin
        lane_mask <= request_write_data[LANES-1:0];
      end
      if (select_max_drift) begin
        params.max_drift <= request_write_data[DRIFT_BITS-1:0];
      end
      if (select_window) begin
        params.window <= request_write_data[DRIFT_BITS-1:0];
      end
      if (select_bonus) begin
        params.bonus <= request_write_data[SCORE_BITS-1:0];
      end
      if (select_speed) begin
        params.speed <= request_write_data[SPEED_BITS-1:0];
      end
      if (select_z) begin
        params.z[layer] <= request_write_data[Z_BITS-1:0];
      end
      if (select_offset) begin
        params.offset[layer] <= request_write_data[OFFSET_BITS-1:0];
      end
    end
  end

  // table access, one cycle on the lane ports
  logic [5:0] read_lane;
  logic       read_access;
  logic       read_capture;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_enable <= '0;
      table_write <= 1'b0;
    end else begin
      table_enable <= '0;
      table_write <= 1'b0;
      if (table_write_start & select_broadcast) begin
        table_enable <= '1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if ((table_read_start | (table_write_start & select_table)) & (table_lane == 6'(lane))) begin
          table_enable[lane] <= 1'b1;
        end
      end
      if (table_write_start) begin
        table_write <= 1'b1;
      end
    end
  end

  // the request holds its fields until its response is taken, so these follow it
  always_ff @(posedge clk) begin
    if (handover) begin
      table_address <= request_address[9:2];
      table_write_data <= request_write_data;
      read_lane <= table_lane;
    end
  end

  // response
  logic [31:0] selected_table_data;

  always_comb begin
    selected_table_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane == 6'(lane)) begin
        selected_table_data = table_read_data[lane];
      end
    end
  end

  // a table read starts at a handover edge, so its data is captured at the next one
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_access <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_access <= table_read_start;
      read_capture <= read_access;
    end
  end

  // the slave samples the response at control edges, so these flops change only at handover
  // edges, reset included. a response is held while its request stays valid and dropped as soon
  // as the valid is seen low, because the slave may have been reset and may no longer wait for it
  always_ff @(posedge clk) begin
    if (handover) begin
      if (!core_rst_n) begin
        served <= 1'b0;
        served_tag <= 1'b0;
        response_valid <= 1'b0;
        response_tag <= 1'b0;
      end else if (!request_valid) begin
        served <= 1'b0;
        response_valid <= 1'b0;
      end else if (start) begin
        served <= 1'b1;
        served_tag <= request_tag;
        response_tag <= request_tag;
        response_valid <= !table_read_start;
      end else if (read_capture) begin
        response_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_error <= !(access_ok | extension_ok);
      response_read_data <= ((!request_write & access_ok) ? register_read_data : 32'd0) | extension_read_data;
    end else if (handover & read_capture) begin
      response_read_data <= selected_table_data;
    end
  end

endmodule
