package hsel_pkg;

  // sizes
  localparam int NUM_LAYERS = 8;
  localparam int LIST_DEPTH = 8;

  // hit fields
  localparam int HIT_BITS = 32;
  localparam int TUBE_BITS = 8;
  localparam int DRIFT_BITS = 10;
  localparam int TAG_BITS = 8;
  localparam int LAYER_BITS = 3;

  // road fields
  localparam int INTERCEPT_BITS = 16;
  localparam int SLOPE_BITS = 12;
  localparam int WINDOW_START_BITS = 3;

  // scoring widths
  localparam int SCORE_BITS = 9;
  localparam int LIKELIHOOD_BITS = 8;
  localparam int Z_BITS = 10;
  localparam int OFFSET_BITS = 8;
  localparam int SPEED_BITS = 10;
  localparam int DISTANCE_BITS = 7;
  localparam int EXPECTED_BITS = 11;
  localparam int RESIDUAL_BITS = 8;
  localparam int BIN_BITS = 7;

  // list formats
  localparam int ENTRY_BITS = 30;
  localparam int RECORD_BITS = 256;
  localparam int BEAT_BITS = 128;
  localparam int COUNT_BITS = 4;
  localparam int SEQ_BITS = 8;

  // register map
  localparam logic [15:0] REG_LANES = 16'h0000;
  localparam logic [15:0] REG_ENABLE = 16'h0004;
  localparam logic [15:0] REG_LANE_MASK = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_ROADS_ACCEPTED = 16'h0010;
  localparam logic [15:0] REG_LISTS_SENT = 16'h0014;
  localparam logic [15:0] REG_HITS_STORED = 16'h0018;
  localparam logic [15:0] REG_HITS_DROPPED = 16'h001C;
  localparam logic [15:0] REG_MAX_DRIFT = 16'h0020;
  localparam logic [15:0] REG_WINDOW = 16'h0024;
  localparam logic [15:0] REG_BONUS = 16'h0028;
  localparam logic [15:0] REG_SPEED = 16'h002C;
  localparam logic [15:0] REG_LAYER_MASK = 16'h0030;
  localparam logic [15:0] REG_HITS_MASKED = 16'h0034;
  localparam logic [15:0] REG_Z_BASE = 16'h0040;
  localparam logic [15:0] REG_OFFSET_BASE = 16'h0060;
  localparam logic [15:0] TABLE_BASE = 16'h1000;
  localparam logic [15:0] TABLE_BROADCAST = 16'h4000;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    logic valid;
    logic [LAYER_BITS-1:0] layer;
    logic [TUBE_BITS-1:0] tube;
    logic [DRIFT_BITS-1:0] drift;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] zero;
  } hit_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [INTERCEPT_BITS-1:0] intercept;
    logic signed [SLOPE_BITS-1:0] slope;
    logic [NUM_LAYERS*WINDOW_START_BITS-1:0] window_start;
    logic [3:0] zero;
  } road_t;

  typedef struct packed {
    logic [SCORE_BITS-1:0] score;
    logic [LAYER_BITS-1:0] layer;
    logic [TUBE_BITS-1:0] tube;
    logic [DRIFT_BITS-1:0] drift;
  } entry_t;

  typedef struct packed {
    logic [NUM_LAYERS-1:0][Z_BITS-1:0] z;
    logic [NUM_LAYERS-1:0][OFFSET_BITS-1:0] offset;
    logic [SPEED_BITS-1:0] speed;
    logic [DRIFT_BITS-1:0] max_drift;
    logic [DRIFT_BITS-1:0] window;
    logic [SCORE_BITS-1:0] bonus;
  } params_t;

endpackage
