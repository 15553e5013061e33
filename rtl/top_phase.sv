// Pick, unwrap and trig for both polarizations, positions 21 to 23. The pick
// takes the lowest window sum of each polarization, the lowest index on
// ties, and only a full window moves the phase. The phase index u is kept
// as its quadrant and its offset within the quadrant, so the unwrap needs
// no division by B and the offset addresses the quarter-wave table directly.
module top_phase
  import rxdsp_pkg::*;
  import rxdsp_tables_pkg::*;
#(
  localparam int OFFSET_BITS = PHASE_BITS - 2
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              run,
  input  logic [SUMS*WINDOW_SUM_BITS-1:0]   window_sum,
  input  logic                              window_full,
  output logic [31:0]                       trig,
  output logic [PHASE_BITS-1:0]             phase_x,
  output logic [PHASE_BITS-1:0]             phase_y
);

  localparam int POLARIZATIONS = 2;

  // All pairs are compared at once, so the pick costs one comparator delay
  // and an AND of B terms rather than a tree of compare-and-select steps.
  function automatic logic [OFFSET_BITS-1:0] lowest(input logic [B*WINDOW_SUM_BITS-1:0] sums);
    logic [WINDOW_SUM_BITS-1:0] value [B];
    logic [B-1:0]               wins;
    logic [OFFSET_BITS-1:0]     index;

    for (int b = 0; b < B; b++) begin
      value[b] = sums[b*WINDOW_SUM_BITS +: WINDOW_SUM_BITS];
    end

    for (int b = 0; b < B; b++) begin
      wins[b] = 1'b1;
      for (int j = 0; j < B; j++) begin
        if (j < b) begin
          wins[b] = wins[b] && value[b] < value[j];
        end else if (j > b) begin
          wins[b] = wins[b] && value[b] <= value[j];
        end
      end
    end

    index = '0;
    for (int b = 0; b < B; b++) begin
      index = index | (OFFSET_BITS'(b) & {OFFSET_BITS{wins[b]}});
    end
    return index;
  endfunction

  // cosine in the low byte and sine in the high byte
  function automatic logic [15:0] cos_sin(input logic [1:0] quadrant, input logic [OFFSET_BITS-1:0] offset);
    logic [7:0] near;
    logic [7:0] far;

    near = {1'b0, quarter_sine(int'(offset))};
    far = {1'b0, quarter_sine(B - int'(offset))};
    case (quadrant)
      2'd0: return {near, far};
      2'd1: return {far, -near};
      2'd2: return {-near, -far};
      default: return {-far, near};
    endcase
  endfunction

  // pick, position 21
  logic [OFFSET_BITS-1:0] pick [POLARIZATIONS];
  logic                   pick_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else if (run) begin
      pick_valid <= window_full;
    end
  end

  always_ff @(posedge clk) begin
    if (run && window_full) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        pick[p] <= lowest(window_sum[p*B*WINDOW_SUM_BITS +: B*WINDOW_SUM_BITS]);
      end
    end
  end

  // unwrap, position 22
  // The new offset is always the pick. The quadrant moves up when the pick
  // wraps past the old offset, and down when the step exceeds half a
  // quadrant, so a step of exactly B/2 goes forward.
  logic [1:0]             quadrant [POLARIZATIONS];
  logic [OFFSET_BITS-1:0] offset [POLARIZATIONS];
  logic [1:0]             quadrant_next [POLARIZATIONS];
  logic                   wrap [POLARIZATIONS];
  logic [OFFSET_BITS:0]   step [POLARIZATIONS];
  logic                   back [POLARIZATIONS];

  always_comb begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      wrap[p] = pick[p] < offset[p];
      step[p] = {1'b0, pick[p]} - {1'b0, offset[p]};
      if (wrap[p]) begin
        step[p] = step[p] + (OFFSET_BITS + 1)'(B);
      end
      back[p] = {step[p], 1'b0} > (OFFSET_BITS + 2)'(B);
      quadrant_next[p] = quadrant[p] + 2'(wrap[p]) - 2'(back[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        quadrant[p] <= '0;
        offset[p] <= '0;
      end
    end else if (run && pick_valid) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        quadrant[p] <= quadrant_next[p];
        offset[p] <= pick[p];
      end
    end
  end

  assign phase_x = PHASE_BITS'(quadrant[0]) * PHASE_BITS'(B) + PHASE_BITS'(offset[0]);
  assign phase_y = PHASE_BITS'(quadrant[1]) * PHASE_BITS'(B) + PHASE_BITS'(offset[1]);

  // cosine and sine, position 23
  always_ff @(posedge clk) begin
    if (reset) begin
      trig <= {8'd0, 8'd64, 8'd0, 8'd64};
    end else if (run) begin
      trig <= {cos_sin(quadrant[1], offset[1]), cos_sin(quadrant[0], offset[0])};
    end
  end

endmodule
