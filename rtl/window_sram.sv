// Window storage, one 32 x 46 two-port register file with both ports on clk
module window_sram (
  input  logic        clk,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  // The read port is enabled in every cycle. A stall then reads the same
  // word again, because the macro's read data is unknown after a cycle
  // with the read port off.
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (1'b1),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
