// Wrap-around field relays at the center, between tile 7 and tile 0
module top_field_wrap
  import rxdsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  run,
  input  logic                  wrap_open,
  input  logic [FIELD_BITS-1:0] late_copy,
  input  logic [FIELD_BITS-1:0] early_copy,
  output logic [FIELD_BITS-1:0] field_west,
  output logic [FIELD_BITS-1:0] field_east
);

  // Tile 0 takes lane 7 of the word before. Until word 0 has passed, that
  // word belongs to the stale pipeline after a core reset and must read as
  // a zero field.
  always_ff @(posedge clk) begin
    if (run) begin
      field_west <= wrap_open ? late_copy : '0;
      field_east <= early_copy;
    end
  end

endmodule
