// Stokes port and input buffer at the west edge. Every word on the port is
// registered, and a transferred word is written into the buffer one edge
// later. The flow controller pops the buffer through the west stall replica.
// We also check the converter's handshake and count the words that it
// withdrew while stokes_ready was low.
module top_ingress
  import rxdsp_pkg::*;
#(
  localparam int WORD_BITS = LANES * LANE_BITS,
  localparam int COUNT_BITS = (BUFFER_DEPTH < 8) ? 3 : 4
) (
  input  logic                 clk,
  input  logic                 reset_pin,
  input  logic                 reset,
  input  logic                 run_next,
  input  logic [WORD_BITS-1:0] stokes_data,
  input  logic                 stokes_valid,
  output logic                 stokes_ready,
  output logic                 run,
  output logic [WORD_BITS-1:0] word,
  output logic                 push_notice,
  output logic                 lost,
  output logic [15:0]          lost_count,
  output logic [31:0]          in_count
);

  // west stall replica
  always_ff @(posedge clk) begin
    run <= run_next;
  end

  // port registers
  logic [WORD_BITS-1:0] port_data;
  logic                 port_transfer;
  logic                 port_refused;
  logic                 port_lost;

  always_ff @(posedge clk) begin
    port_data <= stokes_data;
  end

  // A word refused at one edge must be presented again, unchanged, at the
  // next one. Words refused before stokes_ready has first risen after a
  // reset are not checked. The comparison uses the pins directly to avoid
  // a second 256-bit register.
  logic opened;

  always_ff @(posedge clk) begin
    if (reset) begin
      opened <= 1'b0;
      port_transfer <= 1'b0;
      port_refused <= 1'b0;
      port_lost <= 1'b0;
    end else begin
      if (stokes_ready) begin
        opened <= 1'b1;
      end
      port_transfer <= stokes_valid && stokes_ready;
      port_refused <= opened && stokes_valid && !stokes_ready;
      port_lost <= port_refused && (!stokes_valid || stokes_data != port_data);
    end
  end

  assign push_notice = port_transfer;

  // input buffer
  logic [WORD_BITS-1:0]    entry [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] write_slot;
  logic [BUFFER_DEPTH-1:0] read_slot;
  logic [COUNT_BITS-1:0]   occupancy;
  logic [COUNT_BITS-1:0]   occupancy_next;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (port_transfer && write_slot[i]) begin
        entry[i] <= port_data;
      end
    end
  end

  assign occupancy_next = occupancy + COUNT_BITS'(port_transfer) - COUNT_BITS'(run);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= BUFFER_DEPTH'(1);
      read_slot <= BUFFER_DEPTH'(1);
      occupancy <= '0;
    end else begin
      if (port_transfer) begin
        write_slot <= {write_slot[BUFFER_DEPTH-2:0], write_slot[BUFFER_DEPTH-1]};
      end
      if (run) begin
        read_slot <= {read_slot[BUFFER_DEPTH-2:0], read_slot[BUFFER_DEPTH-1]};
      end
      occupancy <= occupancy_next;
    end
  end

  // pop into position 0
  logic [WORD_BITS-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      head = head | (entry[i] & {WORD_BITS{read_slot[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      word <= head;
    end
  end

  // stokes_ready
  // The ready register looks two edges ahead: a word transferred at the next
  // edge is written one edge later, so it needs room beside the buffer
  // contents and the word now in the port register. Pops are not counted.
  // It falls one edge after the pin register so that no word is taken while
  // the ingress is in reset, and it rises on the fourth edge after rst_n is
  // released.
  logic released;
  logic room_beside_transfer;
  logic room;

  always_ff @(posedge clk) begin
    released <= !reset;
  end

  assign room_beside_transfer = occupancy_next <= COUNT_BITS'(BUFFER_DEPTH - 2);
  assign room = occupancy_next <= COUNT_BITS'(BUFFER_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (reset_pin) begin
      stokes_ready <= 1'b0;
    end else if (stokes_valid && stokes_ready) begin
      stokes_ready <= released && room_beside_transfer;
    end else begin
      stokes_ready <= released && room;
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (reset) begin
      lost <= 1'b0;
      lost_count <= '0;
    end else begin
      if (port_lost) begin
        lost <= 1'b1;
      end
      if (port_lost && lost_count != '1) begin
        lost_count <= lost_count + 16'd1;
      end
    end
  end

  top_count u_in_count (
    .clk   (clk),
    .reset (reset),
    .step  (port_transfer),
    .count (in_count)
  );

endmodule
