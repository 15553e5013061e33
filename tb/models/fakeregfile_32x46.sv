// Behavioral model of the ASAP7 fakeregfile_32x46 two-port register file.
// Writes honour the bit mask, and the read data is unknown after an edge
// with the read port off, as on the macro.
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int i = 0; i < 46; i++) begin
        if (wmask_in[i]) begin
          memory[waddr_in][i] <= wdata_in[i];
        end
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
