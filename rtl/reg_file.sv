// Register file at the center, beside the active taps and the window logic.
// The requests from the AXI port are registered on arrival, so the wire across
// the half-die runs from register to register and all decoding happens here.
// A write lands one edge after its request arrives and returns a done pulse at
// that edge. A read captures the addressed value at the same edge, so a read
// that arrives together with a write returns the value from before it.
module reg_file
  import rxdsp_pkg::*;
(
  input  logic                        aclk,
  input  logic                        aresetn,

  input  logic                        write_request,
  input  logic [5:0]                  write_word,
  input  logic [11:0]                 write_value,
  input  logic                        write_value_high,
  input  logic                        read_request,
  input  logic [5:0]                  read_word,
  output logic                        write_done,
  output logic                        read_done,
  output logic [31:0]                 read_data,

  output logic [4:0]                  window_length,
  output logic [TAPS*TAP_BITS-1:0]    shadow_taps,
  output logic                        commit_pulse,
  output logic                        restart_pulse,

  input  logic                        status_lost,
  input  logic                        status_locked,
  input  logic [PHASE_BITS-1:0]       phase_x,
  input  logic [PHASE_BITS-1:0]       phase_y,
  input  logic [31:0]                 in_count,
  input  logic [31:0]                 out_count,
  input  logic [15:0]                 lost_count
);

  // register map, word offsets
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_WINDOW = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_IN_COUNT = 6'h04;
  localparam logic [5:0] WORD_OUT_COUNT = 6'h05;
  localparam logic [5:0] WORD_LOST_COUNT = 6'h06;
  localparam logic [5:0] WORD_TAP = 6'h08;

  localparam logic [31:0] ID_VALUE = 32'h5244_5800 + 32'(B);
  localparam logic [TAP_BITS-1:0] TAP_UNITY = TAP_BITS'(16);

  logic                  write_strobe;
  logic [5:0]            write_address;
  logic [11:0]           write_data;
  logic                  write_data_high;
  logic                  read_strobe;
  logic [5:0]            read_address;
  logic [4:0]            window_clamped;
  logic [5:0]            write_tap;
  logic [5:0]            read_tap;
  logic [TAP_BITS-1:0]   tap [TAPS];
  logic                  lost_copy;
  logic                  locked_copy;
  logic [PHASE_BITS-1:0] phase_x_copy;
  logic [PHASE_BITS-1:0] phase_y_copy;
  logic [31:0]           in_count_copy;
  logic [31:0]           out_count_copy;
  logic [15:0]           lost_count_copy;
  logic [31:0]           status_word;
  logic [31:0]           read_value;

  // arrival from the port
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
    end else begin
      write_strobe <= write_request;
      read_strobe <= read_request;
    end
  end

  always_ff @(posedge aclk) begin
    write_address <= write_word;
    write_data <= write_value;
    write_data_high <= write_value_high;
    read_address <= read_word;
  end

  // window clamp
  always_comb begin
    if (write_data_high || write_data[11:5] != 7'd0 || write_data[4:0] > 5'(W_MAX)) begin
      window_clamped = 5'(W_MAX);
    end else if (write_data[4:0] < 5'(W_MIN)) begin
      window_clamped = 5'(W_MIN);
    end else begin
      window_clamped = write_data[4:0];
    end
  end

  // writes
  assign write_tap = write_address - WORD_TAP;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      window_length <= 5'(W_DEFAULT);
      commit_pulse <= 1'b0;
      restart_pulse <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_done <= write_strobe;
      commit_pulse <= write_strobe && write_address == WORD_CTRL && write_data[0];
      restart_pulse <= write_strobe && write_address == WORD_CTRL && write_data[1];

      if (write_strobe && write_address == WORD_WINDOW) begin
        window_length <= window_clamped;
      end
    end
  end

  // The reset value is the identity, unity on the center taps of the
  // x-from-x path (tap 1) and the y-from-y path (tap 10).
  always_ff @(posedge aclk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (!aresetn) begin
        tap[t] <= (t == 1 || t == 10) ? TAP_UNITY : '0;
      end else if (write_strobe && write_tap == 6'(t)) begin
        tap[t] <= write_data[TAP_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      shadow_taps[TAP_BITS*t +: TAP_BITS] = tap[t];
    end
  end

  // core state copies, refreshed at every edge
  always_ff @(posedge aclk) begin
    lost_copy <= status_lost;
    locked_copy <= status_locked;
    phase_x_copy <= phase_x;
    phase_y_copy <= phase_y;
    in_count_copy <= in_count;
    out_count_copy <= out_count;
    lost_count_copy <= lost_count;
  end

  always_comb begin
    status_word = '0;
    status_word[0] = lost_copy;
    status_word[1] = locked_copy;
    status_word[8 +: PHASE_BITS] = phase_x_copy;
    status_word[16 +: PHASE_BITS] = phase_y_copy;
  end

  // read select
  assign read_tap = read_address - WORD_TAP;

  always_comb begin
    case (read_address)
      WORD_ID: read_value = ID_VALUE;
      WORD_WINDOW: read_value = {27'd0, window_length};
      WORD_STATUS: read_value = status_word;
      WORD_IN_COUNT: read_value = in_count_copy;
      WORD_OUT_COUNT: read_value = out_count_copy;
      WORD_LOST_COUNT: read_value = {16'd0, lost_count_copy};
      default: read_value = '0;
    endcase

    if (read_tap < 6'(TAPS)) begin
      read_value = {{(32 - TAP_BITS){1'b0}}, tap[read_tap[3:0]]};
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_strobe;
    end
  end

  // held until the next read, which the port relies on
  always_ff @(posedge aclk) begin
    if (read_strobe) begin
      read_data <= read_value;
    end
  end

endmodule
