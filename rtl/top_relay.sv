// Relay register on a long lane path, enabled by its region's stall replica
module top_relay #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             run,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (run) begin
      data_out <= data_in;
    end
  end

endmodule
