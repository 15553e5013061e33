// Half sums of four tiles' metrics, beside the center on one side of it
module top_half_sum
  import rxdsp_pkg::*;
(
  input  logic                            clk,
  input  logic                            run_next,
  input  logic [SUMS*PAIR_SUM_BITS-1:0]   pair_outer,
  input  logic [SUMS*PAIR_SUM_BITS-1:0]   pair_inner,
  output logic [SUMS*HALF_SUM_BITS-1:0]   half_sum
);

  // stall replica of this half
  logic run;

  always_ff @(posedge clk) begin
    run <= run_next;
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int q = 0; q < SUMS; q++) begin
        half_sum[q*HALF_SUM_BITS +: HALF_SUM_BITS] <= HALF_SUM_BITS'(pair_outer[q*PAIR_SUM_BITS +: PAIR_SUM_BITS])
                                                    + HALF_SUM_BITS'(pair_inner[q*PAIR_SUM_BITS +: PAIR_SUM_BITS]);
      end
    end
  end

endmodule
