// Pair sums of two neighbouring tiles' metrics, in the channel between them
module top_pair_sum
  import rxdsp_pkg::*;
(
  input  logic                            clk,
  input  logic                            run_next,
  input  logic [METRIC_BITS-1:0]          metric_west,
  input  logic [METRIC_BITS-1:0]          metric_east,
  output logic [SUMS*PAIR_SUM_BITS-1:0]   pair_sum
);

  // channel stall replica
  logic run;

  always_ff @(posedge clk) begin
    run <= run_next;
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int q = 0; q < SUMS; q++) begin
        pair_sum[q*PAIR_SUM_BITS +: PAIR_SUM_BITS] <= PAIR_SUM_BITS'(metric_west[8*q +: 8])
                                                    + PAIR_SUM_BITS'(metric_east[8*q +: 8]);
      end
    end
  end

endmodule
