// Central flow controller. A run cycle needs a word in the input buffer and
// room in the output buffer, and we learn of both only through notices that
// come back across half the die. Each run is decided two edges ahead from
// registered counts: the decision register drives every stall replica, and
// the replicas enable the pipeline at the following edge.
module top_flow
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic push_notice,
  input  logic pop_notice,
  output logic run_next,
  output logic push_next,
  output logic run,
  output logic add,
  output logic wrap_open
);

  // Round trip of the input buffer, for a word transferred at edge e:
  //   e    Stokes port register at the west edge, with its transfer flag
  //   e+1  word written into the buffer, notice register here
  //   e+2  decision register
  //   e+3  stall replicas
  //   e+4  earliest pop
  // That is 4 edges. stokes_ready is registered and ignores pops in flight,
  // so at full rate it needs room for the 3 words written since the last
  // pop, the word in the port register and the next one: 5 entries, the
  // round trip plus one.
  //
  // Round trip of the output buffer, for a pop at edge p:
  //   p    pop notice register at the east edge
  //   p+1  notice register here
  //   p+2  decision register
  //   p+3  stall replicas
  //   p+4  earliest push into the freed entry
  // Again 4 edges. A word pushed at x is popped at x+1 at the earliest, so a
  // decision at d counts the pushes at d-2 to d+2 as outstanding: 5
  // entries. With six entries at each end the core runs every cycle at full
  // rate and keeps one entry for a relay on either notice path.
  localparam int COUNT_BITS = (BUFFER_DEPTH < 8) ? 3 : 4;
  localparam int FILL_BITS = 5;

  // A register at position t holds a word transferred after the core reset
  // only once t runs have passed since the reset. The west wrap-around
  // relay carries the word before, at position 9 of that word.
  localparam int FILL_ADD = POS_LANE_SUM + 1;
  localparam int FILL_WRAP = 9;

  // notice registers
  logic push_seen;
  logic pop_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_seen <= 1'b0;
      pop_seen <= 1'b0;
    end else begin
      push_seen <= push_notice;
      pop_seen <= pop_notice;
    end
  end

  // decision
  logic [COUNT_BITS-1:0] input_words;
  logic [COUNT_BITS-1:0] output_words;
  logic [FILL_BITS-1:0]  fill;
  logic                  run_decision;
  logic                  push_decision;
  logic                  add_next;
  logic                  wrap_next;

  assign run_decision = (input_words != '0 || push_seen)
                     && (output_words != COUNT_BITS'(BUFFER_DEPTH) || pop_seen);
  assign push_decision = run_decision && fill == FILL_BITS'(POS_EGRESS);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_words <= '0;
      output_words <= '0;
      fill <= '0;
      run_next <= 1'b0;
      push_next <= 1'b0;
      add_next <= 1'b0;
      wrap_next <= 1'b0;
    end else begin
      input_words <= input_words + COUNT_BITS'(push_seen) - COUNT_BITS'(run_decision);
      output_words <= output_words + COUNT_BITS'(push_decision) - COUNT_BITS'(pop_seen);
      if (run_decision && fill != FILL_BITS'(POS_EGRESS)) begin
        fill <= fill + 1'b1;
      end
      run_next <= run_decision;
      push_next <= push_decision;
      add_next <= run_decision && fill >= FILL_BITS'(FILL_ADD);
      wrap_next <= fill >= FILL_BITS'(FILL_WRAP);
    end
  end

  // center stall replica and its flags
  always_ff @(posedge clk) begin
    run <= run_next;
    add <= add_next;
    wrap_open <= wrap_next;
  end

endmodule
