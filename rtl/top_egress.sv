// Output buffer and soft port at the east edge. A word leaving the pipeline
// is written into the buffer, and the soft port register takes the oldest
// word whenever it is empty or being transferred. Each pop goes back to the
// flow controller as a notice, which frees its entry there.
module top_egress
  import rxdsp_pkg::*;
#(
  localparam int WORD_BITS = LANES * LANE_BITS,
  localparam int COUNT_BITS = (BUFFER_DEPTH < 8) ? 3 : 4
) (
  input  logic                 clk,
  input  logic                 reset_pin,
  input  logic                 reset,
  input  logic                 run_next,
  input  logic                 push_next,
  output logic                 run,
  input  logic [WORD_BITS-1:0] word,
  output logic [WORD_BITS-1:0] soft_data,
  output logic                 soft_valid,
  input  logic                 soft_ready,
  output logic                 pop_notice,
  output logic [31:0]          out_count
);

  // east stall replica and push flag
  logic push;

  always_ff @(posedge clk) begin
    run <= run_next;
    push <= push_next;
  end

  // output buffer, position 31
  logic [WORD_BITS-1:0]    entry [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] write_slot;
  logic [BUFFER_DEPTH-1:0] read_slot;
  logic [COUNT_BITS-1:0]   occupancy;
  logic                    take;
  logic                    pop;

  assign take = !soft_valid || soft_ready;
  assign pop = take && occupancy != '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (push && write_slot[i]) begin
        entry[i] <= word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= BUFFER_DEPTH'(1);
      read_slot <= BUFFER_DEPTH'(1);
      occupancy <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[BUFFER_DEPTH-2:0], write_slot[BUFFER_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[BUFFER_DEPTH-2:0], read_slot[BUFFER_DEPTH-1]};
      end
      occupancy <= occupancy + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // soft port registers
  logic [WORD_BITS-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      head = head | (entry[i] & {WORD_BITS{read_slot[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      soft_data <= head;
    end
  end

  // soft_valid falls one edge after the pin register, ahead of the east
  // region's own reset, so that no word is offered from a buffer in reset.
  always_ff @(posedge clk) begin
    if (reset_pin) begin
      soft_valid <= 1'b0;
    end else if (take) begin
      soft_valid <= occupancy != '0;
    end
  end

  // pop notice and count
  logic transferred;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_notice <= 1'b0;
      transferred <= 1'b0;
    end else begin
      pop_notice <= pop;
      transferred <= soft_valid && soft_ready;
    end
  end

  top_count u_out_count (
    .clk   (clk),
    .reset (reset),
    .step  (transferred),
    .count (out_count)
  );

endmodule
