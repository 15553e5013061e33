// Four-state reset check for rxdsp: no control output is unknown after reset
`timescale 1ns/1ps

module reset_tb;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n;
  logic aresetn;

  logic [255:0] stokes_data;
  logic         stokes_valid;
  logic         stokes_ready;
  logic [255:0] soft_data;
  logic         soft_valid;
  logic         soft_ready;

  logic [7:0]  s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rxdsp dut (.*);

  // clocks
  // Both clocks change in the same process and time step, so that every
  // rising edge of aclk is seen together with a rising edge of clk.
  initial begin
    forever begin
      #0.455;
      clk = 1'b1;
      aclk = ~aclk;
      #0.454;
      clk = 1'b0;
    end
  end

  // stimulus helpers
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Resets change at a falling edge of clk while aclk is low, half a clk
  // cycle ahead of the next rising edge of both clocks.
  task automatic wait_aclk_phase;
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic controls_low;
    stokes_valid  = 1'b0;
    soft_ready    = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
  endtask

  task automatic fail(input string name);
    $display("RESET4 FAIL %s %0t", name, $realtime);
    $fatal(1);
  endtask

  task automatic check_core;
    if ($isunknown(stokes_ready)) fail("stokes_ready");
    if ($isunknown(soft_valid))   fail("soft_valid");
    if ($isunknown(scan_out))     fail("scan_out");
  endtask

  task automatic check_axi;
    if ($isunknown(s_axi_awready)) fail("s_axi_awready");
    if ($isunknown(s_axi_wready))  fail("s_axi_wready");
    if ($isunknown(s_axi_bvalid))  fail("s_axi_bvalid");
    if ($isunknown(s_axi_arready)) fail("s_axi_arready");
    if ($isunknown(s_axi_rvalid))  fail("s_axi_rvalid");
    if ($isunknown(s_axi_bresp))   fail("s_axi_bresp");
    if ($isunknown(s_axi_rresp))   fail("s_axi_rresp");
  endtask

  // Sample in the middle of the clk cycle, clear of both rising edges.
  int checked = 0;

  task automatic watch(input bit core, input bit axi);
    repeat (50) begin
      @(negedge clk);
      if (core) check_core();
      if (axi) check_axi();
      checked++;
    end
  endtask

  // every input unknown at time 0
  initial begin
    rst_n         = 1'bx;
    aresetn       = 1'bx;
    stokes_data   = 'x;
    stokes_valid  = 1'bx;
    soft_ready    = 1'bx;
    s_axi_awaddr  = 'x;
    s_axi_awvalid = 1'bx;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_wvalid  = 1'bx;
    s_axi_bready  = 1'bx;
    s_axi_araddr  = 'x;
    s_axi_arvalid = 1'bx;
    s_axi_rready  = 1'bx;
    scan_en       = 1'bx;
    scan_in       = 'x;
  end

  // cases
  logic [8*8-1:0] test_case;

  initial begin
    $timeformat(-9, 3, "ns", 0);
    if (!$value$plusargs("case=%s", test_case)) test_case = "joint";
    clk_cycles(4);

    if (test_case == "joint") begin
      wait_aclk_phase();
      rst_n   = 1'b0;
      aresetn = 1'b0;
      clk_cycles(2);
      controls_low();
      clk_cycles(14);
      rst_n   = 1'b1;
      aresetn = 1'b1;
      watch(1'b1, 1'b1);
    end else if (test_case == "core") begin
      // The core stays unknown through the AXI reset and is then reset on
      // its own, with aresetn held high.
      wait_aclk_phase();
      aresetn = 1'b0;
      clk_cycles(2);
      controls_low();
      clk_cycles(14);
      aresetn = 1'b1;
      clk_cycles(8);
      rst_n = 1'b0;
      clk_cycles(16);
      rst_n = 1'b1;
      watch(1'b1, 1'b0);
    end else if (test_case == "axi") begin
      wait_aclk_phase();
      rst_n = 1'b0;
      clk_cycles(2);
      controls_low();
      clk_cycles(14);
      rst_n = 1'b1;
      clk_cycles(8);
      wait_aclk_phase();
      aresetn = 1'b0;
      clk_cycles(16);
      aresetn = 1'b1;
      watch(1'b0, 1'b1);
    end

    // An unknown case or a run cut short must not pass.
    if (checked != 50) fail("checks");
    $display("RESET4 PASS");
    $finish;
  end

endmodule
