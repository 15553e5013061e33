// Scan shift through every chain of one level's netlist
`timescale 1ns / 1ps

module scan_tb;

`ifdef LEVEL_RXDSP
  localparam int Chains = 16;
`else
  localparam int Chains = 4;
`endif

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // Shift mode: clk and aclk share one 10 ns clock, so their edges coincide.
  // Functional inputs are left open, which a shift must not depend on.
`ifdef LEVEL_RXDSP
  rxdsp dut (
    .clk(clk),
    .aclk(clk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lane_tile dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = ~clk;

  // One maximal-length LFSR (x^31 + x^28 + 1) per chain, each from its own
  // seed, so that crossed chains are told apart
  logic [30:0] lfsr [Chains];
  logic [Chains-1:0] observed;
  int cycles;
  string trace_name;
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: +cycles=N missing");
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan_tb: +trace=FILE missing");
    end
    trace = $fopen(trace_name, "w");
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain] = 31'h2545f491 ^ (31'(chain + 1) * 31'h9e3779b);
    end

    // Each line holds the scan_in driven in one cycle and the scan_out seen
    // just before it, chain 0 rightmost
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      $fdisplay(trace, "%b %b", scan_in, observed);
    end
    $fclose(trace);
    $finish;
  end

endmodule
