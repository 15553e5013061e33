`timescale 1ns/1ps

// Self-checking top-level testbench of rxdsp, driven and judged at the ports
module rxdsp_tb;

  import rxdsp_pkg::*;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_EVENTS = 1024;
  localparam int FILL_WORDS = POS_EGRESS;
  localparam int SETTLE_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int READY_HOLDOFF = 4;
  localparam int QUIET_CYCLES = 8;
  localparam int STALL_WINDOW = 16;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int AXI_TIMEOUT = 200;
  localparam int MISMATCH_LIMIT = 16;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_WINDOW = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_IN_COUNT = 8'h10;
  localparam logic [7:0] REG_OUT_COUNT = 8'h14;
  localparam logic [7:0] REG_LOST_COUNT = 8'h18;
  localparam logic [7:0] REG_TAP = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h5244_5800 + B;

  // ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic clk_drive = 1'b0;
  logic aclk_drive = 1'b0;
  logic clk_check = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic [255:0] stokes_data = '0;
  logic stokes_valid = 1'b0;
  logic stokes_ready;
  logic [255:0] soft_data;
  logic soft_valid;
  logic soft_ready = 1'b0;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rxdsp dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .stokes_data(stokes_data),
    .stokes_valid(stokes_valid),
    .stokes_ready(stokes_ready),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Inputs change a quarter period after each rising clk edge (clk_drive).
  // Stimulus decisions are taken at the falling edge, and the port monitor
  // samples at three quarters of the period (clk_check), after any reaction
  // to a decision. No input changes in the time step of a clock edge,
  // because a bench assignment there can race the design's flops.

  // clocks
  real period_ns = 0.909;
  longint edge_count = 0;

  initial begin : clocks
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns / 2.0);
      clk_check = 1'b1;
      #(low_ns / 2.0);
      clk_check = 1'b0;
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns / 2.0);
      clk_drive = 1'b1;
      aclk_drive = aclk;
      #(high_ns / 2.0);
      clk = 1'b0;
      clk_drive = 1'b0;
      aclk_drive = 1'b0;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // run selection
  string test_name = "";
  string case_dir = "";
  bit failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL test=%s edge=%0d %s", test_name, edge_count, message);
    $fatal(1, "testbench check failed");
  endtask

  // case contents
  logic [255:0] stokes_words [MAX_WORDS];
  logic [255:0] soft_words [MAX_WORDS];
  logic [127:0] point_words [MAX_WORDS];
  logic [95:0] event_words [MAX_EVENTS];
  logic [31:0] size_words [3];
  int input_total = 0;
  int output_total = 0;
  int event_total = 0;
  bit have_points = 1'b0;
  bit compare_outputs = 1'b1;

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  // Counts the entries of a hex file and rejects any token that $readmemh
  // would read differently from the stated width.
  task automatic scan_hex_file(input string path, input int digits, input bit required,
                               output int entries);
    int handle;
    int status;
    string line;
    string token;
    byte character;
    int position;
    int line_number;
    entries = 0;
    line_number = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      entries = -1;
      if (required) fail($sformatf("missing file %s", path));
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      status = $fgets(line, handle);
      if (status == 0) break;
      line_number++;
      token = "";
      for (position = 0; position <= line.len(); position++) begin
        character = (position < line.len()) ? line.getc(position) : " ";
        if (character == "/" && position + 1 < line.len() && line.getc(position + 1) == "/")
          character = "\n";
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          if (token.len() > 0) begin
            if (token.len() != digits && !(digits == 0 && token.len() <= 8))
              fail($sformatf("%s line %0d: entry '%s' is not %0d hex digits", path, line_number,
                             token, digits));
            entries++;
            token = "";
          end
          if (character == "\n") break;
        end else if (is_hex_digit(character)) begin
          token = {token, string'(character)};
        end else begin
          fail($sformatf("%s line %0d: cannot parse '%s'", path, line_number, line));
        end
      end
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    int entries;
    int terminator;
    int previous_index;
    logic [7:0] kind;
    case_dir = {"tests/cases/", test_name, "/"};

    scan_hex_file({case_dir, "size.hex"}, 0, 1'b1, entries);
    if (entries != 3) fail($sformatf("size.hex holds %0d entries instead of 3", entries));
    $readmemh({case_dir, "size.hex"}, size_words);
    input_total = int'(size_words[0]);
    output_total = int'(size_words[1]);
    event_total = int'(size_words[2]);
    if (input_total < 1 || input_total > MAX_WORDS || output_total > MAX_WORDS
        || event_total >= MAX_EVENTS)
      fail($sformatf("size.hex out of range: %0d in, %0d out, %0d events", input_total,
                     output_total, event_total));

    scan_hex_file({case_dir, "stokes.hex"}, 64, 1'b1, entries);
    if (entries != input_total)
      fail($sformatf("stokes.hex holds %0d words, size.hex says %0d", entries, input_total));
    $readmemh({case_dir, "stokes.hex"}, stokes_words, 0, input_total - 1);

    scan_hex_file({case_dir, "soft.hex"}, 64, 1'b1, entries);
    if (entries != output_total)
      fail($sformatf("soft.hex holds %0d words, size.hex says %0d", entries, output_total));
    if (output_total > 0) $readmemh({case_dir, "soft.hex"}, soft_words, 0, output_total - 1);

    scan_hex_file({case_dir, "events.hex"}, 24, 1'b1, entries);
    if (entries != event_total + 1)
      fail($sformatf("events.hex holds %0d entries, expected %0d events and the closing zero",
                     entries, event_total));
    $readmemh({case_dir, "events.hex"}, event_words, 0, event_total);
    terminator = -1;
    previous_index = 0;
    for (int number = 0; number <= event_total; number++) begin
      kind = event_words[number][95:88];
      if (kind == 8'd0) begin
        terminator = number;
        break;
      end
      if (kind > 8'd3) fail($sformatf("event %0d has unknown kind %0d", number, kind));
      if (int'(event_words[number][87:64]) < previous_index
          || int'(event_words[number][87:64]) > input_total)
        fail($sformatf("event %0d has word index %0d out of order", number,
                       event_words[number][87:64]));
      previous_index = int'(event_words[number][87:64]);
    end
    if (terminator != event_total)
      fail($sformatf("events.hex ends after %0d events, size.hex says %0d", terminator,
                     event_total));

    scan_hex_file({case_dir, "points.hex"}, 32, test_name == "drift", entries);
    if (entries >= 0) begin
      if (entries != output_total)
        fail($sformatf("points.hex holds %0d words, soft.hex %0d", entries, output_total));
      if (output_total > 0) $readmemh({case_dir, "points.hex"}, point_words, 0, output_total - 1);
      have_points = 1'b1;
    end
  endtask

  // register state as software sees it
  logic [4:0] window_length = 5'd8;
  logic [11:0] shadow_taps [TAPS];
  logic [11:0] active_taps [TAPS];

  function automatic logic [11:0] identity_tap(int t);
    return (t == 1 || t == 10) ? 12'd16 : 12'd0;
  endfunction

  function automatic logic [4:0] clamp_window(logic [31:0] value);
    if (value < 32'(W_MIN)) return 5'(W_MIN);
    if (value > 32'(W_MAX)) return 5'(W_MAX);
    return value[4:0];
  endfunction

  task automatic reset_shadow();
    for (int t = 0; t < TAPS; t++) shadow_taps[t] = identity_tap(t);
    window_length = 5'(W_DEFAULT);
  endtask

  task automatic reset_active();
    for (int t = 0; t < TAPS; t++) active_taps[t] = identity_tap(t);
  endtask

  function automatic bit readable(logic [7:0] address);
    return address[7:2] == REG_WINDOW[7:2]
        || (address >= REG_TAP && address < REG_TAP + 8'(4 * TAPS));
  endfunction

  // expected value of a register that the bench tracks, and its compared bits
  function automatic logic [31:0] tracked_value(logic [7:0] address);
    if (address[7:2] == REG_WINDOW[7:2]) return {27'd0, window_length};
    if (address >= REG_TAP && address < REG_TAP + 8'(4 * TAPS))
      return {20'd0, shadow_taps[(address - REG_TAP) >> 2]};
    if (address[7:2] == REG_ID[7:2]) return ID_VALUE;
    return 32'd0;
  endfunction

  function automatic logic [31:0] compared_bits(logic [7:0] address);
    if (address[7:2] == REG_WINDOW[7:2]) return 32'h0000_001F;
    if (address >= REG_TAP && address < REG_TAP + 8'(4 * TAPS)) return 32'h0000_0FFF;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic track_write(input logic [7:0] address, input logic [31:0] value);
    if (address[7:2] == REG_WINDOW[7:2]) window_length = clamp_window(value);
    else if (address >= REG_TAP && address < REG_TAP + 8'(4 * TAPS))
      shadow_taps[(address - REG_TAP) >> 2] = value[11:0];
    else if (address[7:2] == REG_CTRL[7:2] && value[0])
      for (int t = 0; t < TAPS; t++) active_taps[t] = shadow_taps[t];
  endtask

  // stimulus controls, changed only just after a rising clk edge
  typedef enum int {
    SOURCE_OFF,
    SOURCE_FULL,
    SOURCE_RANDOM,
    SOURCE_PATTERN,
    SOURCE_IGNORE,
    SOURCE_JUNK,
    SOURCE_JUNK_HOLD
  } source_mode_t;

  typedef enum int {
    SINK_HIGH,
    SINK_LOW,
    SINK_RANDOM,
    SINK_PATTERN,
    SINK_BURSTY,
    SINK_JUNK
  } sink_mode_t;

  source_mode_t source_mode = SOURCE_OFF;
  source_mode_t traffic_mode = SOURCE_RANDOM;
  sink_mode_t sink_mode = SINK_HIGH;
  sink_mode_t traffic_sink = SINK_RANDOM;
  int source_limit = 0;
  int full_rate_until = 0;
  int next_index = 0;
  int presented_index = -1;
  int source_percent = 85;
  int sink_percent = 85;
  bit axi_junk = 1'b0;

  // segment bookkeeping, one segment per core reset
  int segment_number = 0;
  int segment_input_base = 0;
  int segment_output_base = 0;
  int segment_output_end = 0;
  int segment_received = 0;

  // port counts since the last core reset, as the core must count them
  longint in_count = 0;
  longint out_count = 0;
  longint lost_count = 0;
  longint lost_total = 0;
  longint out_total = 0;
  longint judged_points = 0;
  int mismatches = 0;

  // monitor state
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;
  int core_high_run = 0;
  int core_low_run = 0;
  int axi_high_run = 0;
  longint core_reset_first_edge = 0;
  longint axi_reset_first_edge = 0;
  longint last_progress_edge = 0;
  longint last_soft_edge = 0;
  longint last_stokes_edge = 0;
  int sink_high_run = 0;
  int input_fire_run = 0;
  longint both_cycles = 0;
  longint edge_limit = 0;

  // AXI request results
  bit write_busy = 1'b0;
  bit write_accept_seen = 1'b0;
  bit write_abandoned = 1'b0;
  longint write_accept_edge = 0;
  longint write_response_edge = 0;
  bit read_busy = 1'b0;
  bit read_abandoned = 1'b0;
  longint read_accept_edge = 0;
  logic [31:0] read_value = '0;
  int same_cycle_collisions = 0;

  // reset coverage, offsets of commit acceptance against the first reset edge
  int commit_offsets_wanted [$];
  int commit_offsets_seen [$];

  function automatic int percent_roll();
    return int'($urandom_range(99, 0));
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_drive);
  endtask

  // returns at the falling clk edge just before a rising aclk edge
  task automatic wait_aclk_sample();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  // returns just after a rising clk edge whose successor is a rising aclk edge
  task automatic align_before_aclk();
    do @(posedge clk_drive); while (aclk !== 1'b0);
  endtask

  // Stokes source
  initial begin : source
    bit fire;
    bit advance;
    bit present;
    bit holding;
    int gap;
    int index;
    int shown;
    int relative;
    logic [255:0] data;
    gap = 0;
    shown = -1;
    forever begin
      @(negedge clk);
      fire = stokes_valid && stokes_ready;
      holding = 1'b0;
      advance = 1'b0;
      index = next_index;
      if (stokes_valid && presented_index >= 0) begin
        // an ignoring converter moves on once the segment has started
        if (fire || (source_mode == SOURCE_IGNORE && next_index > segment_input_base))
          advance = 1'b1;
        else if (source_mode != SOURCE_JUNK && source_mode != SOURCE_JUNK_HOLD) holding = 1'b1;
      end
      if (advance) begin
        index = next_index + 1;
        relative = next_index - segment_input_base;
        if (source_mode == SOURCE_PATTERN && relative % (int'(window_length) + 1) == 0)
          gap = 1 + (relative / (int'(window_length) + 1)) % 3;
      end
      present = 1'b0;
      data = stokes_data;
      if (holding) begin
        present = 1'b1;
      end else begin
        case (source_mode)
          SOURCE_OFF: present = 1'b0;
          SOURCE_JUNK: begin
            present = $urandom_range(1, 0) == 1;
            data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          end
          SOURCE_JUNK_HOLD: begin
            present = 1'b1;
            if (!(stokes_valid && presented_index < 0))
              data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                      $urandom};
          end
          default: begin
            if (index < source_limit) begin
              if (index < full_rate_until || source_mode == SOURCE_FULL) begin
                present = 1'b1;
              end else if (gap > 0) begin
                gap--;
              end else if (source_mode == SOURCE_PATTERN) begin
                present = 1'b1;
              end else if (percent_roll() < 2) begin
                gap = int'($urandom_range(20, 4));
              end else begin
                present = percent_roll() < source_percent;
              end
              if (present) data = stokes_words[index];
            end
          end
        endcase
      end
      if (!holding) shown = (present && source_mode != SOURCE_JUNK
                             && source_mode != SOURCE_JUNK_HOLD) ? index : -1;
      @(posedge clk_drive);
      next_index = index;
      presented_index = shown;
      stokes_valid <= present;
      stokes_data <= data;
    end
  end

  // soft_ready, the FEC decoder's side
  initial begin : sink
    bit ready;
    int low_run;
    int out_seen;
    low_run = 0;
    out_seen = 0;
    forever begin
      @(negedge clk);
      if (soft_valid && soft_ready) out_seen++;
      case (sink_mode)
        SINK_HIGH: ready = 1'b1;
        SINK_LOW: ready = 1'b0;
        SINK_JUNK: ready = $urandom_range(1, 0) == 1;
        SINK_PATTERN: begin
          // backpressure after every (W+3)th word, 1 to 4 cycles long
          if (low_run > 0) begin
            low_run--;
            ready = 1'b0;
          end else if (soft_valid && soft_ready && out_seen % (int'(window_length) + 3) == 0) begin
            low_run = 1 + (out_seen / (int'(window_length) + 3)) % 4;
            ready = 1'b0;
          end else begin
            ready = 1'b1;
          end
        end
        SINK_BURSTY: begin
          if (low_run > 0) begin
            low_run--;
            ready = 1'b0;
          end else if (next_index - segment_input_base >= 64 && percent_roll() < 4) begin
            low_run = int'($urandom_range(40, 12));
            ready = 1'b0;
          end else begin
            ready = 1'b1;
          end
        end
        default: begin
          if (next_index < full_rate_until) begin
            ready = 1'b1;
          end else if (low_run > 0) begin
            low_run--;
            ready = 1'b0;
          end else if (percent_roll() < 2) begin
            low_run = int'($urandom_range(24, 6));
            ready = 1'b0;
          end else begin
            ready = percent_roll() < sink_percent;
          end
        end
      endcase
      @(posedge clk_drive);
      soft_ready <= ready;
    end
  end

  // AXI junk while aresetn is asserted
  initial begin : axi_noise
    bit active;
    forever begin
      @(negedge clk);
      active = axi_junk;
      @(posedge clk_drive);
      if (active) begin
        s_axi_awaddr <= 8'($urandom);
        s_axi_awvalid <= $urandom_range(1, 0) == 1;
        s_axi_wdata <= $urandom;
        s_axi_wstrb <= 4'($urandom);
        s_axi_wvalid <= $urandom_range(1, 0) == 1;
        s_axi_bready <= $urandom_range(1, 0) == 1;
        s_axi_araddr <= 8'($urandom);
        s_axi_arvalid <= $urandom_range(1, 0) == 1;
        s_axi_rready <= $urandom_range(1, 0) == 1;
      end
    end
  end

  task automatic clear_axi_inputs();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  // output words against the model
  function automatic logic [7:0] slice(logic [7:0] value);
    if ($signed(value) < -64) return 8'hA0;
    if ($signed(value) < 0) return 8'hE0;
    if ($signed(value) < 64) return 8'h20;
    return 8'h60;
  endfunction

  task automatic check_output(input logic [255:0] word);
    int relative;
    int index;
    bit different;
    logic [7:0] expected_level;
    logic [7:0] got_level;
    relative = segment_received;
    index = segment_output_base + relative;
    if (!compare_outputs || segment_number == 0) return;
    if (index >= segment_output_end)
      fail($sformatf("extra output word %0d of segment %0d (segment holds %0d)", relative,
                     segment_number, segment_output_end - segment_output_base));
    different = word !== soft_words[index];
    if (different) begin
      mismatches++;
      for (int lane = 0; lane < LANES; lane++)
        if (word[32 * lane +: 32] !== soft_words[index][32 * lane +: 32])
          $display("MISMATCH test=%s word=%0d segment=%0d segment_word=%0d lane=%0d expected=%08h got=%08h",
                   test_name, index, segment_number, relative, lane,
                   soft_words[index][32 * lane +: 32], word[32 * lane +: 32]);
      if (mismatches >= MISMATCH_LIMIT) fail($sformatf("%0d output words differ", mismatches));
    end
    if (have_points) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int rail = 0; rail < 2; rail++) begin
          expected_level = point_words[index][16 * lane + 8 * rail +: 8];
          got_level = slice(word[32 * lane + 16 + 8 * rail +: 8]);
          if (expected_level != 8'h00) begin
            judged_points++;
            if (got_level != expected_level)
              fail($sformatf("word %0d lane %0d %s sliced to %0d, transmitted %0d", index, lane,
                             rail == 0 ? "y_i" : "y_q", $signed(got_level),
                             $signed(expected_level)));
          end
        end
      end
    end
  endtask

  // port monitor, judging the next rising clk edge
  initial begin : monitor
    longint upcoming;
    bit stokes_fire;
    bit soft_fire;
    bit core_held;
    bit stokes_pending;
    logic [255:0] stokes_pending_data;
    bit soft_pending;
    logic [255:0] soft_pending_data;
    bit b_pending;
    logic [1:0] b_pending_resp;
    bit r_pending;
    logic [31:0] r_pending_data;
    stokes_pending = 1'b0;
    soft_pending = 1'b0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    forever begin
      @(posedge clk_check);
      upcoming = edge_count + 1;
      stokes_fire = stokes_valid && stokes_ready;
      soft_fire = soft_valid && soft_ready;

      // No transfer while the logic behind a port is in reset. rst_n is
      // registered at the pin, so stokes_ready and soft_valid are judged from
      // the second edge that sees rst_n low. stokes_ready then stays low for
      // 4 edges after the last low one.
      core_held = core_high_run == 0 && core_low_run >= 2;
      if (core_armed && (core_held || (core_high_run > 0 && core_high_run < READY_HOLDOFF))
          && stokes_ready)
        fail($sformatf("stokes_ready high %0d cycles after rst_n was last low", core_high_run));
      if (core_armed && core_held && soft_valid) fail("soft_valid high while rst_n is asserted");

      // soft port handshake
      if (soft_pending && core_high_run > 0) begin
        if (!soft_valid) fail("soft_valid fell before its word was taken");
        if (soft_data !== soft_pending_data) fail("soft_data changed before its word was taken");
      end
      soft_pending = core_armed && soft_valid && !soft_ready;
      soft_pending_data = soft_data;

      // Stokes port rule and lost words, counted as the core must count them
      if (stokes_pending && rst_n && core_high_run > 0
          && (!stokes_valid || stokes_data !== stokes_pending_data)) begin
        if (source_mode != SOURCE_IGNORE)
          fail("bench converter dropped a word that was not taken");
        lost_count++;
        lost_total++;
      end
      stokes_pending = core_armed && rst_n && stokes_valid && !stokes_ready;
      stokes_pending_data = stokes_data;

      // The core may only stall for lack of input or for backpressure, so
      // three things hold once no reset is near. After 16 cycles of
      // soft_ready high the input buffer has room. After 16 input words in
      // a row, with the pipeline filled, a word is waiting at the output.
      // In every cycle that offers both an input word and soft_ready, one of
      // the two ports moves, because the core runs whenever a word waits in
      // its input buffer and its output buffer has room. The spec's settle
      // time of 16 cycles bounds the notice round trip in the first two.
      if (core_armed && core_high_run >= 2 * STALL_WINDOW) begin
        if (sink_high_run >= STALL_WINDOW && !stokes_ready)
          fail("stokes_ready low after 16 cycles without backpressure");
        if (input_fire_run >= STALL_WINDOW && in_count >= FILL_WORDS + STALL_WINDOW && !soft_valid)
          fail("soft_valid low after 16 input words in a row");
        if (stokes_valid && soft_ready) begin
          both_cycles++;
          if (!stokes_fire && !soft_fire) begin
            fail("core stalled with an input word offered and soft_ready high");
          end
        end
      end
      sink_high_run = soft_ready ? sink_high_run + 1 : 0;
      input_fire_run = stokes_fire ? input_fire_run + 1 : 0;

      // transfers
      if (stokes_fire) begin
        last_progress_edge = upcoming;
        last_stokes_edge = upcoming;
        if (rst_n) in_count++;
      end
      if (soft_fire) begin
        last_progress_edge = upcoming;
        last_soft_edge = upcoming;
        check_output(soft_data);
        segment_received++;
        if (segment_number > 0) out_total++;
        if (rst_n) out_count++;
      end
      if (!rst_n) begin
        in_count = 0;
        out_count = 0;
        lost_count = 0;
        if (core_high_run > 0 || !core_armed) core_reset_first_edge = upcoming;
        core_armed = 1'b1;
      end
      core_high_run = rst_n ? core_high_run + 1 : 0;
      core_low_run = rst_n ? 0 : core_low_run + 1;

      // AXI port, at rising aclk edges only
      if (aclk == 1'b0) begin
        if (axi_armed && axi_high_run == 0) begin
          if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
            fail($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                           s_axi_rvalid));
        end
        if (b_pending && axi_high_run > 0 && (!s_axi_bvalid || s_axi_bresp !== b_pending_resp))
          fail("s_axi_bvalid or s_axi_bresp changed before the response was taken");
        if (r_pending && axi_high_run > 0 && (!s_axi_rvalid || s_axi_rdata !== r_pending_data))
          fail("s_axi_rvalid or s_axi_rdata changed before the response was taken");
        if (axi_armed && aresetn && s_axi_bvalid && s_axi_bresp != 2'b00) fail("write response not OKAY");
        if (axi_armed && aresetn && s_axi_rvalid && s_axi_rresp != 2'b00) fail("read response not OKAY");
        b_pending = axi_armed && aresetn && s_axi_bvalid && !s_axi_bready;
        b_pending_resp = s_axi_bresp;
        r_pending = axi_armed && aresetn && s_axi_rvalid && !s_axi_rready;
        r_pending_data = s_axi_rdata;
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)
            || (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready))
          last_progress_edge = upcoming;
        if (!aresetn) begin
          if (axi_high_run > 0 || !axi_armed) axi_reset_first_edge = upcoming;
          axi_armed = 1'b1;
        end
        axi_high_run = aresetn ? axi_high_run + 1 : 0;
      end
    end
  end

  // watchdog
  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (edge_limit > 0 && edge_count > edge_limit)
        fail($sformatf("watchdog: run exceeded %0d cycles", edge_limit));
      if (edge_count - last_progress_edge > PROGRESS_LIMIT)
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", PROGRESS_LIMIT));
    end
  end

  // AXI write, address and data together; the result stays in module state
  task automatic axi_write(input logic [7:0] address, input logic [31:0] value);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int waited;
    write_busy = 1'b1;
    write_accept_seen = 1'b0;
    write_abandoned = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= value;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    waited = 0;
    while (!(address_done && data_done)) begin
      wait_aclk_sample();
      if (!aresetn) begin
        write_abandoned = 1'b1;
        break;
      end
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      if ((address_done || address_fire) && (data_done || data_fire)) begin
        write_accept_edge = edge_count + 1;
        write_accept_seen = 1'b1;
      end
      @(posedge clk_drive);
      if (address_fire) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (++waited > AXI_TIMEOUT) fail($sformatf("AXI write to %02h not accepted", address));
    end
    response_fire = 1'b0;
    while (!write_abandoned && !response_fire) begin
      wait_aclk_sample();
      if (!aresetn) begin
        write_abandoned = 1'b1;
        break;
      end
      response_fire = s_axi_bvalid && s_axi_bready;
      if (response_fire) write_response_edge = edge_count + 1;
      @(posedge clk_drive);
      if (++waited > AXI_TIMEOUT) fail($sformatf("AXI write to %02h got no response", address));
    end
    if (write_abandoned) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
    end
    s_axi_bready <= 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address);
    bit address_fire;
    bit data_fire;
    int waited;
    read_busy = 1'b1;
    read_abandoned = 1'b0;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    waited = 0;
    address_fire = 1'b0;
    while (!address_fire) begin
      wait_aclk_sample();
      if (!aresetn) begin
        read_abandoned = 1'b1;
        break;
      end
      address_fire = s_axi_arvalid && s_axi_arready;
      if (address_fire) read_accept_edge = edge_count + 1;
      @(posedge clk_drive);
      if (address_fire) s_axi_arvalid <= 1'b0;
      if (++waited > AXI_TIMEOUT) fail($sformatf("AXI read of %02h not accepted", address));
    end
    data_fire = 1'b0;
    while (!read_abandoned && !data_fire) begin
      wait_aclk_sample();
      if (!aresetn) begin
        read_abandoned = 1'b1;
        break;
      end
      data_fire = s_axi_rvalid && s_axi_rready;
      if (data_fire) read_value = s_axi_rdata;
      @(posedge clk_drive);
      if (++waited > AXI_TIMEOUT) fail($sformatf("AXI read of %02h got no data", address));
    end
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    axi_read(address);
    if (read_abandoned) fail($sformatf("read of %s abandoned", what));
    if ((read_value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (bits %08h)", what, read_value, expected, mask));
  endtask

  // waits until no word has moved on either data port for a while
  task automatic wait_quiet();
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_drive);
      if (edge_count - last_soft_edge >= QUIET_CYCLES && edge_count - last_stokes_edge >= QUIET_CYCLES)
        break;
      if (++waited > 4 * PROGRESS_LIMIT) fail("ports never went quiet");
    end
  endtask

  // counts and status against the bench's own counts at the ports
  task automatic check_counts(input string where);
    logic [31:0] lost_expected;
    lost_expected = lost_count > 64'hFFFF ? 32'hFFFF : 32'(lost_count);
    expect_read(REG_IN_COUNT, 32'(in_count), 32'hFFFF_FFFF, {"IN_COUNT ", where});
    expect_read(REG_OUT_COUNT, 32'(out_count), 32'hFFFF_FFFF, {"OUT_COUNT ", where});
    expect_read(REG_LOST_COUNT, lost_expected, 32'hFFFF_FFFF, {"LOST_COUNT ", where});
    expect_read(REG_STATUS, {31'd0, lost_count != 0}, 32'h0000_0001, {"STATUS.lost ", where});
    if (int'(read_value[12:8]) >= 4 * B || int'(read_value[20:16]) >= 4 * B)
      fail($sformatf("STATUS phases out of range: %08h", read_value));
  endtask

  // feeds words up to the given index, then returns just after a rising edge
  task automatic run_source_until(input int limit);
    source_limit = limit;
    wait (next_index >= limit);
    @(posedge clk_drive);
  endtask

  // stops the input and lets the pipeline take every transferred word
  task automatic stop_and_settle();
    sink_mode = SINK_HIGH;
    wait_cycles(SETTLE_CYCLES);
    wait_quiet();
  endtask

  task automatic start_segment(input int output_base, input int output_end, input int input_base);
    segment_number++;
    segment_output_base = output_base;
    segment_output_end = output_end;
    segment_input_base = input_base;
    segment_received = 0;
    reset_active();
  endtask

  // output index of the segment that starts with the given event
  function automatic int segment_end_after(input int event_number);
    for (int number = event_number + 1; number < event_total; number++)
      if (event_words[number][95:88] == 8'd3) return int'(event_words[number][31:0]);
    return output_total;
  endfunction

  task automatic launch_write(input logic [7:0] address, input logic [31:0] value);
    write_busy = 1'b1;
    write_accept_seen = 1'b0;
    fork
      axi_write(address, value);
    join_none
  endtask

  task automatic launch_read(input logic [7:0] address);
    read_busy = 1'b1;
    fork
      axi_read(address);
    join_none
  endtask

  // rst_n for its minimum length. With a commit offset above zero, a commit
  // is offered so that the slave can take it that many edges after the first
  // reset edge. The word offered in the first cycle after release must wait
  // 4 cycles.
  task automatic hold_core_reset(input bit last, input bit asserted, input int commit_offset);
    if (!asserted) rst_n <= 1'b0;
    if (commit_offset == 1) launch_write(REG_CTRL, 32'd1);
    for (int low_edge = 0; low_edge < CORE_RESET_CYCLES; low_edge++) begin
      @(posedge clk_drive);
      if (low_edge == 0) begin
        source_mode = SOURCE_JUNK;
        sink_mode = SINK_JUNK;
      end
      if (low_edge == CORE_RESET_CYCLES - 6) source_mode = SOURCE_OFF;
      if (low_edge == CORE_RESET_CYCLES - 2) begin
        source_mode = last ? traffic_mode : SOURCE_JUNK_HOLD;
        sink_mode = traffic_sink;
      end
      if (commit_offset > 1 && low_edge == commit_offset - 2) launch_write(REG_CTRL, 32'd1);
    end
    if (write_busy && !write_accept_seen) begin
      $display("NOTE commit not accepted within the reset, rst_n held longer");
      while (write_busy && !write_accept_seen) @(posedge clk_drive);
      @(posedge clk_drive);
    end
    rst_n <= 1'b1;
  endtask

  // aresetn for its minimum length, counted in rising aclk edges from the
  // first one that sees it low, with junk on every AXI input in the middle
  task automatic hold_axi_reset(input bit asserted);
    if (!asserted) aresetn <= 1'b0;
    for (int low_edge = 0; low_edge < AXI_RESET_CYCLES; low_edge++) begin
      @(posedge aclk_drive);
      if ((low_edge == 0 || low_edge == 1) && !write_busy && !read_busy) axi_junk = 1'b1;
      if (low_edge == AXI_RESET_CYCLES - 3) begin
        axi_junk = 1'b0;
        @(posedge clk_drive);
        clear_axi_inputs();
      end
    end
    aresetn <= 1'b1;
    reset_shadow();
  endtask

  // ID read in the first aclk cycle after aresetn, then the reset values
  task automatic check_after_axi_reset(input string where);
    launch_read(REG_ID);
    wait (!read_busy);
    if (read_abandoned || read_value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after %s gave %08h", where, read_value));
    expect_read(REG_WINDOW, 32'd8, 32'h1F, {"WINDOW after ", where});
    expect_read(REG_TAP + 8'd4, 32'd16, 32'hFFF, {"TAP[1] after ", where});
  endtask

  // A blocking fork in this large initial block loses its join when the
  // simulator splits the generated code, so parallel work is started with
  // join_none and waited for on a flag.
  bit axi_reset_busy;

  task automatic axi_reset_then_read();
    hold_axi_reset(1'b1);
    launch_read(REG_ID);
    axi_reset_busy = 1'b0;
  endtask

  // both resets from one rising aclk edge, at their minimum lengths
  task automatic both_resets(input int output_base, input int output_end, input int input_base);
    align_before_aclk();
    rst_n <= 1'b0;
    aresetn <= 1'b0;
    axi_reset_busy = 1'b1;
    fork
      axi_reset_then_read();
    join_none
    hold_core_reset(1'b1, 1'b1, 0);
    wait (!axi_reset_busy);
    start_segment(output_base, output_end, input_base);
    wait (!read_busy);
    if (read_abandoned || read_value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after both resets gave %08h", read_value));
    expect_read(REG_WINDOW, 32'd8, 32'h1F, "WINDOW after both resets");
    expect_read(REG_TAP + 8'd4, 32'd16, 32'hFFF, "TAP[1] after both resets");
  endtask

  // Core resets against a commit at each edge around the transfer of the
  // commit from aclk to clk. A commit this close to a core reset may or may
  // not be applied, so the shadow set is made the identity first and both
  // outcomes give the same data. The shadow set is put back at the end.
  task automatic reset_burst(input int burst, input int output_base, input int output_end,
                             input int input_base);
    int offsets [$];
    int offset;
    logic [11:0] kept [TAPS];
    for (int t = 0; t < TAPS; t++) begin
      kept[t] = shadow_taps[t];
      if (shadow_taps[t] != identity_tap(t)) begin
        axi_write(REG_TAP + 8'(4 * t), {20'd0, identity_tap(t)});
        track_write(REG_TAP + 8'(4 * t), {20'd0, identity_tap(t)});
      end
    end
    offsets = '{-(1 + burst % 3), 0, 1, 2, 3, 14, 15};
    for (int number = 0; number < offsets.size(); number++) begin
      offset = offsets[number];
      commit_offsets_wanted.push_back(offset);
      if (offset <= 0) begin
        // rst_n must be seen high at one edge at least between two resets
        @(posedge clk_drive);
        launch_write(REG_CTRL, 32'd1);
        wait (write_accept_seen);
        if (offset < 0) begin
          @(posedge clk_drive);
          repeat (-offset - 1) @(posedge clk_drive);
        end
        rst_n <= 1'b0;
        hold_core_reset(number == offsets.size() - 1, 1'b1, 0);
      end else begin
        // the first reset edge lies offset edges before a rising aclk edge
        do @(posedge clk_drive); while ((aclk == 1'b1) == (offset % 2 == 0));
        hold_core_reset(number == offsets.size() - 1, 1'b0, offset);
      end
      wait (!write_busy);
      commit_offsets_seen.push_back(int'(write_accept_edge - core_reset_first_edge));
      $display("NOTE commit accepted %0d edges after the first rst_n edge (wanted %0d)",
               write_accept_edge - core_reset_first_edge, offset);
    end
    start_segment(output_base, output_end, input_base);
    for (int t = 0; t < TAPS; t++)
      if (kept[t] != shadow_taps[t]) begin
        axi_write(REG_TAP + 8'(4 * t), {20'd0, kept[t]});
        track_write(REG_TAP + 8'(4 * t), {20'd0, kept[t]});
      end
  endtask

  // Makes a commit harmless by writing the shadow set equal to the active
  // set, so the outcome of an aresetn that meets the commit is known.
  task automatic align_shadow_to_active();
    for (int t = 0; t < TAPS; t++)
      if (shadow_taps[t] != active_taps[t]) begin
        axi_write(REG_TAP + 8'(4 * t), {20'd0, active_taps[t]});
        track_write(REG_TAP + 8'(4 * t), {20'd0, active_taps[t]});
      end
  endtask

  // aresetn against a write that crosses to clk, at the accepting aclk edge
  // or the one after. A WINDOW write is used only while W is not 8, so that
  // the window clears once at the same word in every order.
  task automatic axi_reset_against_write(input bit use_window, input bit same_edge);
    logic [31:0] value;
    if (use_window) begin
      value = window_length == 5'd12 ? 32'd5 : 32'd12;
    end else begin
      align_shadow_to_active();
      value = 32'd1;
    end
    launch_write(use_window ? REG_WINDOW : REG_CTRL, value);
    wait (write_accept_seen);
    if (!same_edge) @(posedge clk_drive);
    aresetn <= 1'b0;
    hold_axi_reset(1'b1);
    $display("NOTE %s accepted %0d edges before the first aresetn edge",
             use_window ? "WINDOW write" : "commit", axi_reset_first_edge - write_accept_edge);
    check_after_axi_reset("aresetn");
  endtask

  // one register write event, with a read of the same register beside it
  task automatic write_event(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    old_value = tracked_value(address);
    if (readable(address)) begin
      launch_write(address, value);
      launch_read(address);
      wait (!write_busy && !read_busy);
      track_write(address, value);
      new_value = tracked_value(address);
      mask = compared_bits(address);
      if (read_accept_edge == write_accept_edge) begin
        same_cycle_collisions++;
        if ((read_value & mask) !== (old_value & mask))
          fail($sformatf("read of %02h in the write's own cycle gave %08h, old value %08h",
                         address, read_value, old_value));
      end else if (read_accept_edge > write_response_edge) begin
        if ((read_value & mask) !== (new_value & mask))
          fail($sformatf("read of %02h after the write gave %08h, expected %08h", address,
                         read_value, new_value));
      end else if ((read_value & mask) !== (old_value & mask)
                   && (read_value & mask) !== (new_value & mask)) begin
        fail($sformatf("read of %02h beside the write gave %08h", address, read_value));
      end
    end else begin
      axi_write(address, value);
      track_write(address, value);
    end
  endtask

  // read-back after a write; the status and count registers are left out
  task automatic read_back(input logic [7:0] address);
    if (readable(address) || address[7:2] == REG_ID[7:2] || address[7:2] == REG_CTRL[7:2]
        || address[7:2] == 6'h07 || address >= REG_TAP + 8'(4 * TAPS))
      expect_read(address, tracked_value(address), compared_bits(address),
                  $sformatf("register %02h read back", address));
  endtask

  // input limit for the traffic that follows an event
  function automatic int limit_after(input int event_number);
    if (event_number + 1 < event_total) return int'(event_words[event_number + 1][87:64]);
    return input_total;
  endfunction

  // run configuration
  int workload_window_cycles = 0;
  longint workload_window_words = 0;

  task automatic configure();
    traffic_mode = SOURCE_RANDOM;
    traffic_sink = SINK_RANDOM;
    full_rate_until = 0;
    compare_outputs = 1'b1;
    case (test_name)
      "workload": begin
        full_rate_until = input_total * 3 / 10;
        source_percent = 70;
        sink_percent = 70;
      end
      "stall_w4", "stall_w16": begin
        traffic_mode = SOURCE_PATTERN;
        traffic_sink = SINK_PATTERN;
      end
      "ignore_ready": begin
        traffic_mode = SOURCE_IGNORE;
        traffic_sink = SINK_BURSTY;
        source_percent = 90;
        compare_outputs = 1'b0;
      end
      "window", "axi_reset", "drift", "taps", "saturate", "resets": begin
        source_percent = 85;
        sink_percent = 85;
      end
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
  endtask

  // symbols per cycle with input always valid and soft_ready always high
  task automatic measure_full_rate();
    longint start_edge;
    longint start_words;
    wait (out_total > 0);
    wait_cycles(8);
    start_edge = edge_count;
    start_words = out_total;
    wait (next_index >= full_rate_until);
    workload_window_cycles = int'(edge_count - start_edge);
    workload_window_words = out_total - start_words;
  endtask

  // main sequence
  initial begin : main_sequence
    int seed;
    int number;
    int index;
    int kind;
    int group_end;
    int core_bursts;
    int axi_bursts;
    int final_expected;
    logic [7:0] address;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    for (int position = 0; position < test_name.len(); position++)
      seed = seed * 31 + int'(test_name.getc(position));
    if ($value$plusargs("seed=%d", seed)) $display("NOTE seed %0d", seed);
    void'($urandom(seed));
    reset_shadow();
    reset_active();
    load_case();
    configure();
    edge_limit = 64 * input_total + 2000 * event_total + 20000;
    $display("NOTE run %s: %0d input words, %0d expected words, %0d events, clk period %0.3f ns",
             test_name, input_total, output_total, event_total, period_ns);

    // random activity from a random start, then both resets together
    source_mode = SOURCE_JUNK;
    sink_mode = SINK_JUNK;
    axi_junk = 1'b1;
    wait_cycles(8);
    axi_junk = 1'b0;
    @(posedge clk_drive);
    clear_axi_inputs();
    wait_cycles(2);
    source_limit = 0;
    both_resets(0, segment_end_after(-1), 0);
    expect_read(8'h1C, 32'd0, 32'hFFFF_FFFF, "unmapped 0x1C");
    expect_read(8'hFC, 32'd0, 32'hFFFF_FFFF, "unmapped 0xFC");
    expect_read(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL");
    check_counts("after the first reset");

    if (test_name == "workload") begin
      fork
        measure_full_rate();
      join_none
    end

    // events in word order
    core_bursts = 0;
    axi_bursts = 0;
    number = 0;
    while (number < event_total) begin
      index = int'(event_words[number][87:64]);
      kind = int'(event_words[number][95:88]);
      source_mode = traffic_mode;
      sink_mode = traffic_sink;
      run_source_until(index);

      if (kind == 1) begin
        group_end = number;
        while (group_end + 1 < event_total && event_words[group_end + 1][95:88] == 8'd1
               && int'(event_words[group_end + 1][87:64]) == index)
          group_end++;
        stop_and_settle();
        if (test_name == "taps") sink_mode = SINK_LOW;
        for (int write = number; write <= group_end; write++)
          write_event(event_words[write][63:32], event_words[write][31:0]);
        sink_mode = SINK_HIGH;
        for (int write = number; write <= group_end; write++) read_back(event_words[write][63:32]);
        check_counts($sformatf("after the writes at word %0d", index));
        number = group_end + 1;

      end else if (kind == 2 && number + 1 < event_total && event_words[number + 1][95:88] == 8'd3
                   && int'(event_words[number + 1][87:64]) == index) begin
        stop_and_settle();
        check_counts($sformatf("before both resets at word %0d", index));
        source_mode = SOURCE_OFF;
        source_limit = limit_after(number + 1);
        both_resets(int'(event_words[number + 1][31:0]), segment_end_after(number + 1), index);
        number += 2;

      end else if (kind == 2) begin
        stop_and_settle();
        if (test_name == "resets") begin
          axi_reset_against_write(window_length != 5'(W_DEFAULT) && axi_bursts % 2 == 0,
                                  axi_bursts % 2 == 1);
          axi_reset_against_write(1'b0, axi_bursts % 2 == 0);
          axi_bursts++;
        end else begin
          align_before_aclk();
          hold_axi_reset(1'b0);
          check_after_axi_reset("aresetn");
        end
        check_counts($sformatf("after aresetn at word %0d", index));
        number++;

      end else begin
        if (test_name == "ignore_ready") begin
          stop_and_settle();
          check_counts($sformatf("before the core reset at word %0d", index));
        end
        if (compare_outputs && segment_received > segment_output_end - segment_output_base)
          fail("segment produced more words than expected");
        source_mode = SOURCE_OFF;
        source_limit = limit_after(number);
        if (test_name == "resets") begin
          reset_burst(core_bursts, int'(event_words[number][31:0]), segment_end_after(number),
                      index);
          core_bursts++;
        end else begin
          hold_core_reset(1'b1, 1'b0, 0);
          start_segment(int'(event_words[number][31:0]), segment_end_after(number), index);
        end
        number++;
      end
    end

    // remaining words, then every expected word must leave
    source_mode = traffic_mode;
    sink_mode = traffic_sink;
    run_source_until(input_total);
    sink_mode = SINK_HIGH;
    final_expected = compare_outputs ? segment_output_end - segment_output_base
                                     : (in_count > FILL_WORDS ? int'(in_count) - FILL_WORDS : 0);
    for (int waited = 0; segment_received < final_expected; waited++) begin
      @(posedge clk_drive);
      if (waited > 1000)
        fail($sformatf("only %0d of %0d output words of the last segment arrived",
                       segment_received, final_expected));
    end
    wait_cycles(64);
    wait_quiet();
    if (segment_received != final_expected)
      fail($sformatf("%0d output words in the last segment, expected %0d", segment_received,
                     final_expected));
    if (compare_outputs && int'(in_count) - FILL_WORDS != final_expected)
      fail($sformatf("%0d words transferred in the last segment, %0d expected out", in_count,
                     final_expected));
    check_counts("at the end");

    // checks that must have had something to judge
    if (mismatches > 0) fail($sformatf("%0d output words differ from the model", mismatches));
    if (test_name == "drift" && judged_points == 0) fail("no point was judged");
    if (test_name == "ignore_ready" && lost_total == 0) fail("no word was lost");
    if (test_name == "taps" && same_cycle_collisions == 0)
      fail("no read met a write of its register in one aclk cycle");
    if (test_name == "resets") begin
      if (core_bursts == 0 || axi_bursts == 0) fail("resets case lacks a core or an AXI reset");
      foreach (commit_offsets_wanted[position])
        if (commit_offsets_seen[position] != commit_offsets_wanted[position])
          fail($sformatf("commit offset %0d wanted, %0d reached", commit_offsets_wanted[position],
                         commit_offsets_seen[position]));
    end
    if (test_name == "workload") begin
      if (workload_window_cycles < 64)
        fail($sformatf("full-rate window of %0d cycles is too short", workload_window_cycles));
      $display("FIGURE symbols_per_cycle %0.3f",
               8.0 * real'(workload_window_words) / real'(workload_window_cycles));
      if (workload_window_words != longint'(workload_window_cycles))
        fail($sformatf("%0d words in %0d full-rate cycles", workload_window_words,
                       workload_window_cycles));
    end
    $display("NOTE %0d words out, %0d cycles offered both an input word and soft_ready, %0d words lost, %0d points judged",
             out_total, both_cycles, lost_total, judged_points);
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
