// Field rebuild of one Stokes sample. The power P = S0 + S1 addresses the
// reciprocal square-root table, and the X amplitude P and the Y rails S2 and
// -S3 are scaled by the table value, rounded half up and limited to 6 bits.
// The field then runs through three more registers, so that the early copy,
// the late copy and the tile's own field sit at positions 6, 8 and 9.
module tile_field
  import rxdsp_pkg::*;
  import rxdsp_tables_pkg::*;
(
  input  logic                  clk,
  input  logic                  run,
  input  logic [LANE_BITS-1:0]  lane,
  output logic [FIELD_BITS-1:0] early,
  output logic [FIELD_BITS-1:0] late,
  output logic [FIELD_BITS-1:0] field
);

  // The X product depends on P alone, so it is read from a table of P * T[P]
  // instead of a multiplier, to keep position 5 short.
  function automatic logic [256*14-1:0] power_scale_table();
    for (int p = 0; p < 256; p++) begin
      power_scale_table[14*p +: 14] = 14'(p * int'(rsqrt(8'(p))));
    end
  endfunction

  localparam logic [256*14-1:0] POWER_SCALE = power_scale_table();

  function automatic logic signed [5:0] saturate_6(input logic signed [10:0] value);
    if (value > 11'sd31) begin
      saturate_6 = 6'sd31;
    end else if (value < -11'sd32) begin
      saturate_6 = -6'sd32;
    end else begin
      saturate_6 = value[5:0];
    end
  endfunction

  // sample unpacking
  logic        [7:0] s0;
  logic signed [7:0] s1;
  logic signed [7:0] s2;
  logic signed [7:0] s3;

  assign s0 = lane[7:0];
  assign s1 = lane[15:8];
  assign s2 = lane[23:16];
  assign s3 = lane[31:24];

  // power, clamped to the table range
  logic signed [9:0] power_sum;
  logic        [7:0] power_next;

  assign power_sum = signed'({2'b00, s0}) + 10'(s1);

  always_comb begin
    if (power_sum[9]) begin
      power_next = 8'd0;
    end else if (power_sum[8]) begin
      power_next = 8'd255;
    end else begin
      power_next = power_sum[7:0];
    end
  end

  // position 3
  logic        [7:0] power_3;
  logic signed [7:0] s2_3;
  logic signed [7:0] s3_3;

  always_ff @(posedge clk) begin
    if (run) begin
      power_3 <= power_next;
      s2_3 <= s2;
      s3_3 <= s3;
    end
  end

  // position 4: table value, S3 negated beside the lookup
  logic        [9:0] scale_4;
  logic        [7:0] power_4;
  logic signed [7:0] s2_4;
  logic signed [8:0] s3_negated_4;

  always_ff @(posedge clk) begin
    if (run) begin
      scale_4 <= rsqrt(power_3);
      power_4 <= power_3;
      s2_4 <= s2_3;
      s3_negated_4 <= -9'(s3_3);
    end
  end

  // position 5: products
  // T is at most 512, so the signed products fit 18 bits.
  logic signed [10:0] scale_signed;

  assign scale_signed = signed'({1'b0, scale_4});

  logic        [13:0] x_product_5;
  logic signed [17:0] y_i_product_5;
  logic signed [17:0] y_q_product_5;

  always_ff @(posedge clk) begin
    if (run) begin
      x_product_5 <= POWER_SCALE[14*power_4 +: 14];
      y_i_product_5 <= 18'(s2_4) * 18'(scale_signed);
      y_q_product_5 <= 18'(s3_negated_4) * 18'(scale_signed);
    end
  end

  // rounding and limits
  logic        [6:0]  x_scaled;
  logic signed [10:0] y_i_scaled;
  logic signed [10:0] y_q_scaled;
  logic        [4:0]  x_next;

  assign x_scaled = 7'((15'(x_product_5) + 15'd128) >> 8);
  assign y_i_scaled = 11'((19'(y_i_product_5) + 19'sd128) >>> 8);
  assign y_q_scaled = 11'((19'(y_q_product_5) + 19'sd128) >>> 8);

  always_comb begin
    if (x_scaled[6:5] != 2'd0) begin
      x_next = 5'd31;
    end else begin
      x_next = x_scaled[4:0];
    end
  end

  // positions 6 to 9
  logic [FIELD_BITS-1:0] field_6;
  logic [FIELD_BITS-1:0] field_7;
  logic [FIELD_BITS-1:0] field_8;
  logic [FIELD_BITS-1:0] field_9;

  always_ff @(posedge clk) begin
    if (run) begin
      field_6 <= {saturate_6(y_q_scaled), saturate_6(y_i_scaled), x_next};
      field_7 <= field_6;
      field_8 <= field_7;
      field_9 <= field_8;
    end
  end

  assign early = field_6;
  assign late = field_8;
  assign field = field_9;

endmodule
