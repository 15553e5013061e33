// Prasiolite-RXDSP receive DSP core, top level
module rxdsp
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic [255:0] stokes_data,
  input  logic         stokes_valid,
  output logic         stokes_ready,

  output logic [255:0] soft_data,
  output logic         soft_valid,
  input  logic         soft_ready,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  // scan is stitched into the netlist, so these pins carry nothing in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int WORD_BITS = LANES * LANE_BITS;
  localparam int HALF_BITS = WORD_BITS / 2;
  localparam int PAIRS = LANES / 2;
  localparam int TAP_FIELD_BITS = TAPS * TAP_BITS;

  // core reset
  logic reset_pin;
  logic reset_west;
  logic reset_center;
  logic reset_east;

  top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_pin    (reset_pin),
    .reset_west   (reset_west),
    .reset_center (reset_center),
    .reset_east   (reset_east)
  );

  // flow control
  logic push_notice;
  logic pop_notice;
  logic run_next;
  logic push_next;
  logic run_west;
  logic run_center;
  logic run_east;
  logic add;
  logic wrap_open;

  top_flow u_flow (
    .clk         (clk),
    .reset       (reset_center),
    .push_notice (push_notice),
    .pop_notice  (pop_notice),
    .run_next    (run_next),
    .push_next   (push_next),
    .run         (run_center),
    .add         (add),
    .wrap_open   (wrap_open)
  );

  // west region
  logic [WORD_BITS-1:0] popped;
  logic                 lost;
  logic [15:0]          lost_count;
  logic [31:0]          in_count;

  top_ingress u_ingress (
    .clk          (clk),
    .reset_pin    (reset_pin),
    .reset        (reset_west),
    .run_next     (run_next),
    .stokes_data  (stokes_data),
    .stokes_valid (stokes_valid),
    .stokes_ready (stokes_ready),
    .run          (run_west),
    .word         (popped),
    .push_notice  (push_notice),
    .lost         (lost),
    .lost_count   (lost_count),
    .in_count     (in_count)
  );

  // lane relays, position 1
  logic [WORD_BITS-1:0] relayed;

  top_relay #(
    .WIDTH (HALF_BITS)
  ) u_lane_relay_west (
    .clk      (clk),
    .run      (run_west),
    .data_in  (popped[HALF_BITS-1:0]),
    .data_out (relayed[HALF_BITS-1:0])
  );

  top_relay #(
    .WIDTH (HALF_BITS)
  ) u_lane_relay_center (
    .clk      (clk),
    .run      (run_center),
    .data_in  (popped[WORD_BITS-1:HALF_BITS]),
    .data_out (relayed[WORD_BITS-1:HALF_BITS])
  );

  // lane tiles
  logic [FIELD_BITS-1:0]  field_to_west [LANES];
  logic [FIELD_BITS-1:0]  field_to_east [LANES];
  logic [FIELD_BITS-1:0]  field_early [LANES];
  logic [FIELD_BITS-1:0]  wrap_west;
  logic [FIELD_BITS-1:0]  wrap_east;
  logic [METRIC_BITS-1:0] metric [LANES];
  logic [BCAST_BITS-1:0]  bcast;
  logic [WORD_BITS-1:0]   soft_lanes;

  for (genvar i = 0; i < LANES; i++) begin : g_tile
    logic [FIELD_BITS-1:0] field_west;
    logic [FIELD_BITS-1:0] field_east;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]            tile_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    if (i == 0) begin : g_west_end
      assign field_west = wrap_west;
    end else begin : g_west_neighbour
      assign field_west = field_to_east[i-1];
    end

    if (i == LANES - 1) begin : g_east_end
      assign field_east = wrap_east;
    end else begin : g_east_neighbour
      assign field_east = field_to_west[i+1];
    end

    lane_tile u_tile (
      .clk           (clk),
      .run_next      (run_next),
      .lane_in       (relayed[i*LANE_BITS +: LANE_BITS]),
      .field_west    (field_west),
      .field_east    (field_east),
      .field_to_west (field_to_west[i]),
      .field_to_east (field_to_east[i]),
      .field_early   (field_early[i]),
      .metric        (metric[i]),
      .bcast         (bcast),
      .soft_out      (soft_lanes[i*LANE_BITS +: LANE_BITS]),
      .scan_en       (scan_en),
      .scan_in       (4'd0),
      .scan_out      (tile_scan_out)
    );
  end

  // wrap-around relays at the center
  top_field_wrap u_field_wrap (
    .clk        (clk),
    .run        (run_center),
    .wrap_open  (wrap_open),
    .late_copy  (field_to_east[LANES-1]),
    .early_copy (field_early[0]),
    .field_west (wrap_west),
    .field_east (wrap_east)
  );

  // pair sums in the channels, position 17
  logic [SUMS*PAIR_SUM_BITS-1:0] pair_sum [PAIRS];

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    top_pair_sum u_pair_sum (
      .clk         (clk),
      .run_next    (run_next),
      .metric_west (metric[2*k]),
      .metric_east (metric[2*k+1]),
      .pair_sum    (pair_sum[k])
    );
  end

  // half sums beside the center, position 18
  logic [SUMS*HALF_SUM_BITS-1:0] half_west;
  logic [SUMS*HALF_SUM_BITS-1:0] half_east;

  top_half_sum u_half_sum_west (
    .clk        (clk),
    .run_next   (run_next),
    .pair_outer (pair_sum[0]),
    .pair_inner (pair_sum[1]),
    .half_sum   (half_west)
  );

  top_half_sum u_half_sum_east (
    .clk        (clk),
    .run_next   (run_next),
    .pair_outer (pair_sum[3]),
    .pair_inner (pair_sum[2]),
    .half_sum   (half_east)
  );

  // lane sums, position 19
  logic [SUMS*LANE_SUM_BITS-1:0] lane_sum;

  top_lane_sum u_lane_sum (
    .clk       (clk),
    .run       (run_center),
    .half_west (half_west),
    .half_east (half_east),
    .lane_sum  (lane_sum)
  );

  // window, position 20
  logic [4:0]                        window_length;
  logic                              restart_pulse;
  logic [SUMS*WINDOW_SUM_BITS-1:0]   window_sum;
  logic                              window_full;
  logic                              locked;

  top_window u_window (
    .clk           (clk),
    .reset         (reset_center),
    .run_next      (run_next),
    .run           (run_center),
    .add           (add),
    .window_length (window_length),
    .restart_pulse (restart_pulse),
    .lane_sum      (lane_sum),
    .window_sum    (window_sum),
    .window_full   (window_full),
    .locked        (locked)
  );

  // pick, unwrap and trig, positions 21 to 23
  logic [31:0]           trig;
  logic [PHASE_BITS-1:0] phase_x;
  logic [PHASE_BITS-1:0] phase_y;

  top_phase u_phase (
    .clk         (clk),
    .reset       (reset_center),
    .run         (run_center),
    .window_sum  (window_sum),
    .window_full (window_full),
    .trig        (trig),
    .phase_x     (phase_x),
    .phase_y     (phase_y)
  );

  // taps and broadcast, positions 24 to 26
  logic [TAP_FIELD_BITS-1:0] shadow_taps;
  logic                      commit_pulse;

  top_broadcast u_broadcast (
    .clk          (clk),
    .reset        (reset_center),
    .run          (run_center),
    .trig         (trig),
    .shadow_taps  (shadow_taps),
    .commit_pulse (commit_pulse),
    .bcast        (bcast)
  );

  // soft relays, position 30
  logic [WORD_BITS-1:0] soft_word;

  top_relay #(
    .WIDTH (HALF_BITS)
  ) u_soft_relay_center (
    .clk      (clk),
    .run      (run_center),
    .data_in  (soft_lanes[HALF_BITS-1:0]),
    .data_out (soft_word[HALF_BITS-1:0])
  );

  top_relay #(
    .WIDTH (HALF_BITS)
  ) u_soft_relay_east (
    .clk      (clk),
    .run      (run_east),
    .data_in  (soft_lanes[WORD_BITS-1:HALF_BITS]),
    .data_out (soft_word[WORD_BITS-1:HALF_BITS])
  );

  // east region
  logic [31:0] out_count;

  top_egress u_egress (
    .clk        (clk),
    .reset_pin  (reset_pin),
    .reset      (reset_east),
    .run_next   (run_next),
    .push_next  (push_next),
    .run        (run_east),
    .word       (soft_word),
    .soft_data  (soft_data),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .pop_notice (pop_notice),
    .out_count  (out_count)
  );

  // AXI port and register file
  top_regs u_regs (
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .window_length (window_length),
    .shadow_taps   (shadow_taps),
    .commit_pulse  (commit_pulse),
    .restart_pulse (restart_pulse),
    .status_lost   (lost),
    .status_locked (locked),
    .phase_x       (phase_x),
    .phase_y       (phase_y),
    .in_count      (in_count),
    .out_count     (out_count),
    .lost_count    (lost_count)
  );

  assign scan_out = '0;

endmodule
