// Lane sums at the center, the four pair sums of each test phase added
module top_lane_sum
  import rxdsp_pkg::*;
#(
  localparam int PAIRS = LANES / 2,
  localparam int PAIR_SUM_BITS = LANE_SUM_BITS - 2
) (
  input  logic                            clk,
  input  logic                            run,
  input  logic [SUMS*PAIR_SUM_BITS-1:0]   pair_sum [PAIRS],
  output logic [SUMS*LANE_SUM_BITS-1:0]   lane_sum
);

  logic [LANE_SUM_BITS-1:0] total [SUMS];

  always_comb begin
    for (int q = 0; q < SUMS; q++) begin
      total[q] = '0;
      for (int k = 0; k < PAIRS; k++) begin
        total[q] = total[q] + LANE_SUM_BITS'(pair_sum[k][q*PAIR_SUM_BITS +: PAIR_SUM_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int q = 0; q < SUMS; q++) begin
        lane_sum[q*LANE_SUM_BITS +: LANE_SUM_BITS] <= total[q];
      end
    end
  end

endmodule
