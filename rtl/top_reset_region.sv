// One region's copy of the registered core reset
module top_reset_region (
  input  logic clk,
  input  logic reset_pin,
  output logic region_reset
);

  always_ff @(posedge clk) begin
    region_reset <= reset_pin;
  end

endmodule
