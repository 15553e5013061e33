package rxdsp_pkg;

  // test phases per polarization
  localparam int B = 7;

  localparam int LANES = 8;
  localparam int SUMS = 2 * B;
  localparam int SRAMS = (SUMS + 3) / 4;

  // word formats
  localparam int LANE_BITS = 32;
  localparam int FIELD_BITS = 17;
  localparam int METRIC_BITS = 8 * SUMS;
  localparam int TAP_BITS = 12;
  localparam int TAPS = 12;
  localparam int BCAST_BITS = TAPS * TAP_BITS + 32;

  // window
  localparam int PAIR_SUM_BITS = 9;
  localparam int HALF_SUM_BITS = 10;
  localparam int LANE_SUM_BITS = 11;
  localparam int WINDOW_SUM_BITS = 15;
  localparam int WINDOW_DEPTH = 32;
  localparam int W_MIN = 4;
  localparam int W_MAX = 16;
  localparam int W_DEFAULT = 8;
  localparam int PHASE_BITS = $clog2(4 * B);

  // pipeline positions, counted in run cycles from the pop
  localparam int POS_METRIC = 16;
  localparam int POS_LANE_SUM = 19;
  localparam int POS_BCAST_TILE = 27;
  localparam int POS_EGRESS = 31;

  // buffers at both ends
  localparam int BUFFER_DEPTH = 6;

endpackage
