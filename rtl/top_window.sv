// Sliding window of W words over the lane sums, one accumulator for each
// polarization and test phase. Every added word is written to the SRAMs, and
// the word W adds older is read two cycles ahead, registered once and
// subtracted in the same step as the add. A clear (core reset, new W,
// restart) drops the window that waits for its pick and starts the next one
// at the following add, and nothing is subtracted until that window is full.
module top_window
  import rxdsp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              run_next,
  input  logic                              run,
  input  logic                              add,
  input  logic [4:0]                        window_length,
  input  logic                              restart_pulse,
  input  logic [SUMS*LANE_SUM_BITS-1:0]     lane_sum,
  output logic [SUMS*WINDOW_SUM_BITS-1:0]   window_sum,
  output logic                              window_full,
  output logic                              locked
);

  localparam int ADDRESS_BITS = 5;
  localparam int SRAM_BITS = 46;
  localparam int SLOTS = 4;

  // clk-domain copies of W and restart
  // Both come from aclk registers and are stable for two clk cycles, so a
  // change against the copy from the previous edge marks one aclk write.
  logic [4:0] length;
  logic       restart_seen;
  logic       clear;

  always_ff @(posedge clk) begin
    length <= window_length;
    restart_seen <= restart_pulse;
  end

  assign clear = window_length != length || (restart_pulse && !restart_seen);

  // fill state
  // A clear between adds only marks the window as empty, and the next add
  // starts from zero. The accumulators are pipeline registers, so they
  // must not move on a stall edge.
  logic       full;
  logic       full_next;
  logic       pending;
  logic       fresh;
  logic [4:0] count;

  assign fresh = clear || pending;

  always_comb begin
    full_next = full;
    if (add) begin
      if (fresh) begin
        full_next = 1'b0;
      end else if (!full) begin
        full_next = count == length - 5'd1;
      end
    end else if (clear) begin
      full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      pending <= 1'b1;
      count <= '0;
    end else begin
      full <= full_next;
      if (add) begin
        pending <= 1'b0;
        if (fresh) begin
          count <= 5'd1;
        end else if (!full) begin
          count <= count + 5'd1;
        end
      end else if (clear) begin
        pending <= 1'b1;
      end
    end
  end

  // The sum that a clear meets belongs to no window, so the pick must not
  // take it either.
  assign window_full = full && !clear;
  assign locked = full;

  // SRAM pointers
  // The word read now is subtracted two edges later at the earliest, so the
  // address counts the pointer moves of both edges in between. Once the
  // first real word has reached the window every run edge adds, and the
  // read of an earlier edge is never used.
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
    end else if (add) begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address + ADDRESS_BITS'(run) + ADDRESS_BITS'(run_next) - length;

  // SRAMs, four lane sums to a word
  logic [SRAMS*SRAM_BITS-1:0] write_data;
  logic [SRAMS*SRAM_BITS-1:0] read_data;

  always_comb begin
    write_data = '0;
    for (int q = 0; q < SUMS; q++) begin
      write_data[(q/SLOTS)*SRAM_BITS + (q%SLOTS)*LANE_SUM_BITS +: LANE_SUM_BITS]
        = lane_sum[q*LANE_SUM_BITS +: LANE_SUM_BITS];
    end
  end

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    window_sram u_sram (
      .clk           (clk),
      .read_address  (read_address),
      .read_data     (read_data[s*SRAM_BITS +: SRAM_BITS]),
      .write_enable  (add),
      .write_address (write_address),
      .write_data    (write_data[s*SRAM_BITS +: SRAM_BITS])
    );
  end

  // oldest lane sums
  // The read data is registered in every cycle, and it is forced to zero
  // unless the window will be full at the next edge. The accumulators then
  // subtract it without looking at the fill state, and neither unknown
  // SRAM contents nor a word from before a clear can reach them. The reset
  // is left out of the gate, because the first add after it starts afresh.
  logic [LANE_SUM_BITS-1:0] oldest [SUMS];

  always_ff @(posedge clk) begin
    for (int q = 0; q < SUMS; q++) begin
      oldest[q] <= read_data[(q/SLOTS)*SRAM_BITS + (q%SLOTS)*LANE_SUM_BITS +: LANE_SUM_BITS]
                 & {LANE_SUM_BITS{full_next}};
    end
  end

  // accumulators
  // The add and the subtract share one carry-save step, so only a single
  // carry-propagate adder lies between the registers. The subtract is the
  // inverted oldest sum plus the carry-in of one at bit 0.
  logic [WINDOW_SUM_BITS-1:0] previous [SUMS];
  logic [WINDOW_SUM_BITS-1:0] newest [SUMS];
  logic [WINDOW_SUM_BITS-1:0] removed [SUMS];
  logic [WINDOW_SUM_BITS-1:0] save_sum [SUMS];
  logic [WINDOW_SUM_BITS-1:0] save_carry [SUMS];
  logic [WINDOW_SUM_BITS-1:0] sliding [SUMS];

  always_comb begin
    for (int q = 0; q < SUMS; q++) begin
      previous[q] = window_sum[q*WINDOW_SUM_BITS +: WINDOW_SUM_BITS];
      newest[q] = WINDOW_SUM_BITS'(lane_sum[q*LANE_SUM_BITS +: LANE_SUM_BITS]);
      removed[q] = ~WINDOW_SUM_BITS'(oldest[q]);
      save_sum[q] = previous[q] ^ newest[q] ^ removed[q];
      save_carry[q] = (previous[q] & newest[q]) | (previous[q] & removed[q]) | (newest[q] & removed[q]);
      sliding[q] = save_sum[q] + {save_carry[q][WINDOW_SUM_BITS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (add) begin
      for (int q = 0; q < SUMS; q++) begin
        if (fresh) begin
          window_sum[q*WINDOW_SUM_BITS +: WINDOW_SUM_BITS] <= newest[q];
        end else begin
          window_sum[q*WINDOW_SUM_BITS +: WINDOW_SUM_BITS] <= sliding[q];
        end
      end
    end
  end

endmodule
