// 2x2 complex MIMO over the previous, own and next symbol. The real products
// of all 12 taps are registered first, then each path's complex products are
// summed over the three symbols, and the output stage adds the two paths,
// rounds half up at 2 bits and saturates every rail to 8 bits. The X field
// is real, so its taps need two multipliers each and the Y taps four.
module tile_mimo
  import rxdsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       run,
  input  logic [TAPS*TAP_BITS-1:0]   taps,
  input  logic [FIELD_BITS-1:0]      west,
  input  logic [FIELD_BITS-1:0]      centre,
  input  logic [FIELD_BITS-1:0]      east,
  output logic [LANE_BITS-1:0]       symbol
);

  function automatic logic signed [7:0] saturate_8(input logic signed [12:0] value);
    if (value > 13'sd127) begin
      saturate_8 = 8'sd127;
    end else if (value < -13'sd128) begin
      saturate_8 = -8'sd128;
    end else begin
      saturate_8 = value[7:0];
    end
  endfunction

  // field rails of symbols n-1, n, n+1
  logic        [FIELD_BITS-1:0] fields [3];
  logic signed [5:0]            x    [3];
  logic signed [5:0]            y_i  [3];
  logic signed [5:0]            y_q  [3];

  assign fields[0] = west;
  assign fields[1] = centre;
  assign fields[2] = east;

  for (genvar j = 0; j < 3; j++) begin : g_rails
    assign x[j] = signed'({1'b0, fields[j][4:0]});
    assign y_i[j] = fields[j][10:5];
    assign y_q[j] = fields[j][16:11];
  end

  // position 10: products, output o takes paths 2o (from x) and 2o+1 (from y)
  // The complex additions wait for position 11, because a 6-bit product and
  // an adder in series leave too little of the cycle at the slow corner.
  // The Y products are named by tap part and rail (re_i is h_re * y_i).
  logic signed [11:0] x_re [2][3];
  logic signed [11:0] x_im [2][3];
  logic signed [11:0] re_i [2][3];
  logic signed [11:0] im_q [2][3];
  logic signed [11:0] re_q [2][3];
  logic signed [11:0] im_i [2][3];

  for (genvar o = 0; o < 2; o++) begin : g_output_products
    for (genvar j = 0; j < 3; j++) begin : g_position
      localparam int TAP_X = 3 * (2 * o) + j;
      localparam int TAP_Y = 3 * (2 * o + 1) + j;

      logic signed [5:0] hx_re;
      logic signed [5:0] hx_im;
      logic signed [5:0] hy_re;
      logic signed [5:0] hy_im;

      assign hx_re = taps[TAP_BITS*TAP_X +: 6];
      assign hx_im = taps[TAP_BITS*TAP_X + 6 +: 6];
      assign hy_re = taps[TAP_BITS*TAP_Y +: 6];
      assign hy_im = taps[TAP_BITS*TAP_Y + 6 +: 6];

      always_ff @(posedge clk) begin
        if (run) begin
          x_re[o][j] <= 12'(hx_re) * 12'(x[j]);
          x_im[o][j] <= 12'(hx_im) * 12'(x[j]);
          re_i[o][j] <= 12'(hy_re) * 12'(y_i[j]);
          im_q[o][j] <= 12'(hy_im) * 12'(y_q[j]);
          re_q[o][j] <= 12'(hy_re) * 12'(y_q[j]);
          im_i[o][j] <= 12'(hy_im) * 12'(y_i[j]);
        end
      end
    end
  end

  // position 11: complex sums over the three symbols of each path
  logic signed [13:0] sum_x_re [2];
  logic signed [13:0] sum_x_im [2];
  logic signed [13:0] sum_y_re [2];
  logic signed [13:0] sum_y_im [2];

  for (genvar o = 0; o < 2; o++) begin : g_output_sums
    always_ff @(posedge clk) begin
      if (run) begin
        sum_x_re[o] <= 14'(x_re[o][0]) + 14'(x_re[o][1]) + 14'(x_re[o][2]);
        sum_x_im[o] <= 14'(x_im[o][0]) + 14'(x_im[o][1]) + 14'(x_im[o][2]);
        sum_y_re[o] <= 14'(re_i[o][0]) - 14'(im_q[o][0])
                     + 14'(re_i[o][1]) - 14'(im_q[o][1])
                     + 14'(re_i[o][2]) - 14'(im_q[o][2]);
        sum_y_im[o] <= 14'(re_q[o][0]) + 14'(im_i[o][0])
                     + 14'(re_q[o][1]) + 14'(im_i[o][1])
                     + 14'(re_q[o][2]) + 14'(im_i[o][2]);
      end
    end
  end

  // position 12: both paths, rounded and saturated
  for (genvar o = 0; o < 2; o++) begin : g_output_rails
    logic signed [12:0] total_re;
    logic signed [12:0] total_im;

    assign total_re = 13'((15'(sum_x_re[o]) + 15'(sum_y_re[o]) + 15'sd2) >>> 2);
    assign total_im = 13'((15'(sum_x_im[o]) + 15'(sum_y_im[o]) + 15'sd2) >>> 2);

    always_ff @(posedge clk) begin
      if (run) begin
        symbol[16*o +: 8] <= saturate_8(total_re);
        symbol[16*o + 8 +: 8] <= saturate_8(total_im);
      end
    end
  end

endmodule
