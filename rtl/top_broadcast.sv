// Active taps, commit, pad registers and the broadcast register, positions
// 24 to 26. The active set is loaded at the clk edge after the commit's aclk
// edge whether the core runs or not, and travels to the tiles with the
// phase. A commit on a run edge also goes straight into the broadcast
// register, so the new set starts at the same word whether that edge runs
// or stalls.
module top_broadcast
  import rxdsp_pkg::*;
#(
  localparam int TAP_FIELD_BITS = TAPS * TAP_BITS
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      run,
  input  logic [31:0]               trig,
  input  logic [TAP_FIELD_BITS-1:0] shadow_taps,
  input  logic                      commit_pulse,
  output logic [BCAST_BITS-1:0]     bcast
);

  // identity taps, 16 on the symbol itself for x from x and y from y
  localparam logic [TAP_FIELD_BITS-1:0] IDENTITY = (TAP_FIELD_BITS'(16) << (TAP_BITS * 1))
                                                 | (TAP_FIELD_BITS'(16) << (TAP_BITS * 10));

  // commit
  logic                      commit_seen;
  logic                      commit;
  logic [TAP_FIELD_BITS-1:0] active;
  logic [TAP_FIELD_BITS-1:0] taps;

  always_ff @(posedge clk) begin
    commit_seen <= commit_pulse;
  end

  assign commit = commit_pulse && !commit_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= IDENTITY;
    end else if (commit) begin
      active <= shadow_taps;
    end
  end

  assign taps = commit ? shadow_taps : active;

  // pad registers, positions 24 and 25
  logic [31:0] pad [2];

  always_ff @(posedge clk) begin
    if (run) begin
      pad[0] <= trig;
      pad[1] <= pad[0];
    end
  end

  // broadcast register, position 26
  always_ff @(posedge clk) begin
    if (run) begin
      bcast <= {pad[1], taps};
    end
  end

endmodule
