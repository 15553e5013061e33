// Sliding window of W words over the lane sums, one accumulator for each
// polarization and test phase. Every added word is written to the SRAMs,
// and the word W adds older is read one cycle ahead and subtracted in the
// same step. A clear (core reset, new W, restart) drops the window that
// waits for its pick and starts the next one at the following add, and
// nothing is subtracted until that window has filled.
module top_window
  import rxdsp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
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
  logic       pending;
  logic       fresh;
  logic [4:0] count;

  assign fresh = clear || pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b1;
      full <= 1'b0;
      count <= '0;
    end else if (add) begin
      pending <= 1'b0;
      if (fresh) begin
        full <= 1'b0;
        count <= 5'd1;
      end else if (!full) begin
        full <= count == length - 5'd1;
        count <= count + 5'd1;
      end
    end else if (clear) begin
      pending <= 1'b1;
      full <= 1'b0;
    end
  end

  // The sum that a clear meets belongs to no window, so the pick must not
  // take it either.
  assign window_full = full && !clear;
  assign locked = full;

  // SRAM pointers
  // The read address is the one that the next add needs, so it already
  // counts the coming edge when that edge adds.
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
    end else if (add) begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address + ADDRESS_BITS'(add) - length;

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

  // accumulators
  // The SRAM word arrives late in the cycle, so the lane sum is added first
  // and the SRAM word meets only the final subtractor. The fill state and a
  // clear, which comes late from the aclk registers through a wide fan-out,
  // only select among the results at the very end.
  logic [WINDOW_SUM_BITS-1:0] partial [SUMS];
  logic [WINDOW_SUM_BITS-1:0] sliding [SUMS];

  always_comb begin
    for (int q = 0; q < SUMS; q++) begin
      partial[q] = window_sum[q*WINDOW_SUM_BITS +: WINDOW_SUM_BITS]
                 + WINDOW_SUM_BITS'(lane_sum[q*LANE_SUM_BITS +: LANE_SUM_BITS]);
      sliding[q] = partial[q]
                 - WINDOW_SUM_BITS'(read_data[(q/SLOTS)*SRAM_BITS + (q%SLOTS)*LANE_SUM_BITS +: LANE_SUM_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (add) begin
      for (int q = 0; q < SUMS; q++) begin
        if (fresh) begin
          window_sum[q*WINDOW_SUM_BITS +: WINDOW_SUM_BITS] <= WINDOW_SUM_BITS'(lane_sum[q*LANE_SUM_BITS +: LANE_SUM_BITS]);
        end else if (full) begin
          window_sum[q*WINDOW_SUM_BITS +: WINDOW_SUM_BITS] <= sliding[q];
        end else begin
          window_sum[q*WINDOW_SUM_BITS +: WINDOW_SUM_BITS] <= partial[q];
        end
      end
    end
  end

endmodule
