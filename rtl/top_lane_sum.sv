// Lane sums at the center, the west and east half sums added
module top_lane_sum
  import rxdsp_pkg::*;
(
  input  logic                            clk,
  input  logic                            run,
  input  logic [SUMS*HALF_SUM_BITS-1:0]   half_west,
  input  logic [SUMS*HALF_SUM_BITS-1:0]   half_east,
  output logic [SUMS*LANE_SUM_BITS-1:0]   lane_sum
);

  always_ff @(posedge clk) begin
    if (run) begin
      for (int q = 0; q < SUMS; q++) begin
        lane_sum[q*LANE_SUM_BITS +: LANE_SUM_BITS] <= LANE_SUM_BITS'(half_west[q*HALF_SUM_BITS +: HALF_SUM_BITS])
                                                    + LANE_SUM_BITS'(half_east[q*HALF_SUM_BITS +: HALF_SUM_BITS]);
      end
    end
  end

endmodule
