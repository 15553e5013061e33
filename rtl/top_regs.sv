// AXI4-Lite port at the north-west corner and register file at the center
module top_regs
  import rxdsp_pkg::*;
(
  input  logic                     aclk,
  input  logic                     aresetn,

  input  logic [7:0]               s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [7:0]               s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  output logic [4:0]               window_length,
  output logic [TAPS*TAP_BITS-1:0] shadow_taps,
  output logic                     commit_pulse,
  output logic                     restart_pulse,

  input  logic                     status_lost,
  input  logic                     status_locked,
  input  logic [PHASE_BITS-1:0]    phase_x,
  input  logic [PHASE_BITS-1:0]    phase_y,
  input  logic [31:0]              in_count,
  input  logic [31:0]              out_count,
  input  logic [15:0]              lost_count
);

  logic        write_request;
  logic [5:0]  write_word;
  logic [11:0] write_value;
  logic        write_value_high;
  logic        read_request;
  logic [5:0]  read_word;
  logic        write_done;
  logic        read_done;
  logic [31:0] read_data;

  // Every write stores the whole register, so the byte strobes are not used.
  axi_port u_axi_port (
    .aclk             (aclk),
    .aresetn          (aresetn),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .write_request    (write_request),
    .write_word       (write_word),
    .write_value      (write_value),
    .write_value_high (write_value_high),
    .read_request     (read_request),
    .read_word        (read_word),
    .write_done       (write_done),
    .read_done        (read_done),
    .read_data        (read_data)
  );

  reg_file u_reg_file (
    .aclk             (aclk),
    .aresetn          (aresetn),
    .write_request    (write_request),
    .write_word       (write_word),
    .write_value      (write_value),
    .write_value_high (write_value_high),
    .read_request     (read_request),
    .read_word        (read_word),
    .write_done       (write_done),
    .read_done        (read_done),
    .read_data        (read_data),
    .window_length    (window_length),
    .shadow_taps      (shadow_taps),
    .commit_pulse     (commit_pulse),
    .restart_pulse    (restart_pulse),
    .status_lost      (status_lost),
    .status_locked    (status_locked),
    .phase_x          (phase_x),
    .phase_y          (phase_y),
    .in_count         (in_count),
    .out_count        (out_count),
    .lost_count       (lost_count)
  );

endmodule
