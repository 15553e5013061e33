// Phase metrics of one dual-polarization symbol. For each polarization and
// each test phase b, the symbol is turned back by (c - js) with the constants
// c = Q[B-b] and s = Q[b], each rail is sliced to the nearest 16QAM level,
// and the squared error is scaled down and limited to 8 bits. Every multiplier
// has a constant operand, so synthesis reduces it to a few shifted additions.
module tile_metric
  import rxdsp_pkg::*;
  import rxdsp_tables_pkg::*;
(
  input  logic                   clk,
  input  logic                   run,
  input  logic [LANE_BITS-1:0]   symbol,
  output logic [METRIC_BITS-1:0] metric
);

  // The rotated rails stay within +-180 for every B from 6 to 12, so the
  // error is within +-84 and its square fits 13 bits.
  function automatic logic signed [7:0] slice_error(input logic signed [14:0] sum);
    logic signed [8:0] rotated;
    logic signed [8:0] level;

    rotated = 9'((sum + 15'sd32) >>> 6);

    if (rotated < -9'sd64) begin
      level = -9'sd96;
    end else if (rotated < 9'sd0) begin
      level = -9'sd32;
    end else if (rotated < 9'sd64) begin
      level = 9'sd32;
    end else begin
      level = 9'sd96;
    end

    slice_error = 8'(rotated - level);
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic signed [7:0] z_i;
    logic signed [7:0] z_q;

    assign z_i = symbol[16*p +: 8];
    assign z_q = symbol[16*p + 8 +: 8];

    for (genvar b = 0; b < B; b++) begin : g_phase
      localparam logic signed [13:0] COS = 14'(quarter_sine(B - b));
      localparam logic signed [13:0] SIN = 14'(quarter_sine(b));

      // position 13: test rotation products
      logic signed [13:0] i_cos;
      logic signed [13:0] q_sin;
      logic signed [13:0] q_cos;
      logic signed [13:0] i_sin;

      always_ff @(posedge clk) begin
        if (run) begin
          i_cos <= 14'(z_i) * COS;
          q_sin <= 14'(z_q) * SIN;
          q_cos <= 14'(z_q) * COS;
          i_sin <= 14'(z_i) * SIN;
        end
      end

      // position 14: rotated rails and their errors
      logic signed [7:0] error_i;
      logic signed [7:0] error_q;

      always_ff @(posedge clk) begin
        if (run) begin
          error_i <= slice_error(15'(i_cos) + 15'(q_sin));
          error_q <= slice_error(15'(q_cos) - 15'(i_sin));
        end
      end

      // position 15: squares
      logic [12:0] square_i;
      logic [12:0] square_q;

      always_ff @(posedge clk) begin
        if (run) begin
          square_i <= 13'(error_i) * 13'(error_i);
          square_q <= 13'(error_q) * 13'(error_q);
        end
      end

      // position 16: metric output register
      logic [9:0] distance;

      assign distance = 10'((14'(square_i) + 14'(square_q)) >> 4);

      always_ff @(posedge clk) begin
        if (run) begin
          if (distance[9:8] != 2'd0) begin
            metric[8*(p*B + b) +: 8] <= 8'd255;
          end else begin
            metric[8*(p*B + b) +: 8] <= distance[7:0];
          end
        end
      end
    end
  end

endmodule
