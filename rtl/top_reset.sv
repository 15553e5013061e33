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

  always_ff @(posedge clk) begin
    reset_west <= reset_pin;
    reset_center <= reset_pin;
    reset_east <= reset_pin;
  end

endmodule
