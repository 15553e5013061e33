// One receive lane, hardened once and placed eight times. The tile rebuilds
// the two polarization fields, equalizes them with the 2x2 MIMO, scores each
// symbol at the test phases and rotates it by the broadcast phase once the
// phase loop has come back. Every port is registered here or in the units,
// and the only free-running register is the stall register, whose output
// enables all the others. The comments give pipeline positions in run cycles
// from the ingress pop.
module lane_tile
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   run_next,
  input  logic [LANE_BITS-1:0]   lane_in,
  input  logic [FIELD_BITS-1:0]  field_west,
  input  logic [FIELD_BITS-1:0]  field_east,
  output logic [FIELD_BITS-1:0]  field_to_west,
  output logic [FIELD_BITS-1:0]  field_to_east,
  output logic [FIELD_BITS-1:0]  field_early,
  output logic [METRIC_BITS-1:0] metric,
  input  logic [BCAST_BITS-1:0]  bcast,
  output logic [LANE_BITS-1:0]   soft_out,
  // scan is stitched into the netlist, so these pins carry nothing in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out
);

  localparam int TAP_FIELD_BITS = TAPS * TAP_BITS;

  // stall register
  logic run;

  always_ff @(posedge clk) begin
    run <= run_next;
  end

  // input port registers
  logic [LANE_BITS-1:0]  lane;
  logic [FIELD_BITS-1:0] west;
  logic [FIELD_BITS-1:0] east;
  logic [BCAST_BITS-1:0] broadcast;

  always_ff @(posedge clk) begin
    if (run) begin
      lane <= lane_in;
      west <= field_west;
      east <= field_east;
      broadcast <= bcast;
    end
  end

  // field rebuild, positions 3 to 9
  logic [FIELD_BITS-1:0] late;
  logic [FIELD_BITS-1:0] centre;

  tile_field u_field (
    .clk   (clk),
    .run   (run),
    .lane  (lane),
    .early (field_early),
    .late  (late),
    .field (centre)
  );

  assign field_to_west = late;
  assign field_to_east = late;

  // equalizer, positions 10 to 12
  logic [LANE_BITS-1:0] symbol;

  tile_mimo u_mimo (
    .clk    (clk),
    .run    (run),
    .taps   (broadcast[TAP_FIELD_BITS-1:0]),
    .west   (west),
    .centre (centre),
    .east   (east),
    .symbol (symbol)
  );

  // phase metrics, positions 13 to 16
  tile_metric u_metric (
    .clk    (clk),
    .run    (run),
    .symbol (symbol),
    .metric (metric)
  );

  // symbol hold, positions 13 to 27
  logic [LANE_BITS-1:0] held;

  tile_hold u_hold (
    .clk    (clk),
    .run    (run),
    .symbol (symbol),
    .held   (held)
  );

  // final rotation, positions 28 and 29
  tile_rotate u_rotate (
    .clk  (clk),
    .run  (run),
    .held (held),
    .trig (broadcast[BCAST_BITS-1:TAP_FIELD_BITS]),
    .soft_lane (soft_out)
  );

  assign scan_out = '0;

endmodule
