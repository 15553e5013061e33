// Core reset pipeline: one register at the pin, then one per region
module top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_pin,
  output logic reset_west,
  output logic reset_center,
  output logic reset_east
);

  always_ff @(posedge clk) begin
    reset_pin <= !rst_n;
  end

  // regional copies, kept apart in synthesis
  top_reset_region u_west (
    .clk          (clk),
    .reset_pin    (reset_pin),
    .region_reset (reset_west)
  );

  top_reset_region u_center (
    .clk          (clk),
    .reset_pin    (reset_pin),
    .region_reset (reset_center)
  );

  top_reset_region u_east (
    .clk          (clk),
    .reset_pin    (reset_pin),
    .region_reset (reset_east)
  );

endmodule
