// Symbol delay from the MIMO output to the broadcast phase that belongs to it.
module tile_hold
  import rxdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 run,
  input  logic [LANE_BITS-1:0] symbol,
  output logic [LANE_BITS-1:0] held
);

  // The symbol leaves the MIMO at position 12 and must meet its phase in the
  // broadcast input register, so the hold spans the metric depth and the loop.
  localparam int MIMO_POSITION = POS_METRIC - 4;
  localparam int DEPTH = POS_BCAST_TILE - MIMO_POSITION;

  logic [LANE_BITS-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    if (run) begin
      stage[0] <= symbol;
      for (int k = 1; k < DEPTH; k++) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  assign held = stage[DEPTH-1];

endmodule
