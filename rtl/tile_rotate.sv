// Final rotation of the held symbol by (cos - j sin) of its polarization's
// phase. The products are registered at position 28, and the soft output
// register takes the rounded and saturated rails at position 29.
module tile_rotate
  import rxdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 run,
  input  logic [LANE_BITS-1:0] held,
  input  logic [31:0]          trig,
  output logic [LANE_BITS-1:0] soft_lane
);

  function automatic logic signed [7:0] round_saturate(input logic signed [16:0] sum);
    logic signed [16:0] rounded;

    rounded = (sum + 17'sd32) >>> 6;

    if (rounded > 17'sd127) begin
      round_saturate = 8'sd127;
    end else if (rounded < -17'sd128) begin
      round_saturate = -8'sd128;
    end else begin
      round_saturate = rounded[7:0];
    end
  endfunction

  logic [15:0] rail [2];

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic signed [7:0] z_i;
    logic signed [7:0] z_q;
    logic signed [7:0] cosine;
    logic signed [7:0] sine;

    assign z_i = held[16*p +: 8];
    assign z_q = held[16*p + 8 +: 8];
    assign cosine = trig[16*p +: 8];
    assign sine = trig[16*p + 8 +: 8];

    // position 28: products
    logic signed [15:0] i_cos;
    logic signed [15:0] q_sin;
    logic signed [15:0] q_cos;
    logic signed [15:0] i_sin;

    always_ff @(posedge clk) begin
      if (run) begin
        i_cos <= 16'(z_i) * 16'(cosine);
        q_sin <= 16'(z_q) * 16'(sine);
        q_cos <= 16'(z_q) * 16'(cosine);
        i_sin <= 16'(z_i) * 16'(sine);
      end
    end

    // position 29: soft output register
    always_ff @(posedge clk) begin
      if (run) begin
        rail[p][7:0] <= round_saturate(17'(i_cos) + 17'(q_sin));
        rail[p][15:8] <= round_saturate(17'(q_cos) - 17'(i_sin));
      end
    end
  end

  assign soft_lane = {rail[1], rail[0]};

endmodule
