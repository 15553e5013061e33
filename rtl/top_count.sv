// Transfer count of one port, modulo 2^32, split into two 16-bit halves
module top_count (
  input  logic        clk,
  input  logic        reset,
  input  logic        step,
  output logic [31:0] count
);

  // The carry into the high half is registered as "low half all ones", so
  // both halves step at the same edge and every value read is a real count.
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else begin
      if (step) begin
        low <= low + 16'd1;
        low_full <= low == 16'hFFFE;
      end
      if (step && low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
