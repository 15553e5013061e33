// AXI4-Lite port registers, placed at the north-west corner under the pins.
// Every AXI output leaves from a register here, and every input ends in a
// register here after at most a handshake gate. An accepted write or read is
// sent to the register file as a one-cycle request beside the held address and
// data, and the port answers once the file returns its done pulse. One write
// and one read are handled at a time.
module axi_port (
  input  logic        aclk,
  input  logic        aresetn,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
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

  output logic        write_request,
  output logic [5:0]  write_word,
  output logic [11:0] write_value,
  output logic        write_value_high,
  output logic        read_request,
  output logic [5:0]  read_word,
  input  logic        write_done,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  logic address_held;
  logic data_held;
  logic write_sent;
  logic read_held;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign b_fire = s_axi_bvalid & s_axi_bready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign r_fire = s_axi_rvalid & s_axi_rready;

  // always OKAY
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // write address
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      address_held <= 1'b0;
      s_axi_awready <= 1'b0;
    end else if (b_fire) begin
      address_held <= 1'b0;
      s_axi_awready <= 1'b1;
    end else if (aw_fire) begin
      address_held <= 1'b1;
      s_axi_awready <= 1'b0;
    end else begin
      s_axi_awready <= ~address_held;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_fire) begin
      write_word <= s_axi_awaddr[7:2];
    end
  end

  // write data
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      data_held <= 1'b0;
      s_axi_wready <= 1'b0;
    end else if (b_fire) begin
      data_held <= 1'b0;
      s_axi_wready <= 1'b1;
    end else if (w_fire) begin
      data_held <= 1'b1;
      s_axi_wready <= 1'b0;
    end else begin
      s_axi_wready <= ~data_held;
    end
  end

  // No register is wider than 12 bits, so only the WINDOW clamp needs to know
  // whether the upper 20 bits are zero. We keep that as one bit to save the
  // wires and flops across the half-die.
  always_ff @(posedge aclk) begin
    if (w_fire) begin
      write_value <= s_axi_wdata[11:0];
      write_value_high <= |s_axi_wdata[31:12];
    end
  end

  // write request and response
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_sent <= 1'b0;
      write_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_request <= address_held & data_held & ~write_sent;

      if (b_fire) begin
        write_sent <= 1'b0;
      end else if (address_held & data_held) begin
        write_sent <= 1'b1;
      end

      if (b_fire) begin
        s_axi_bvalid <= 1'b0;
      end else if (write_done) begin
        s_axi_bvalid <= 1'b1;
      end
    end
  end

  // read address
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_held <= 1'b0;
      s_axi_arready <= 1'b0;
      read_request <= 1'b0;
    end else begin
      read_request <= ar_fire;

      if (r_fire) begin
        read_held <= 1'b0;
        s_axi_arready <= 1'b1;
      end else if (ar_fire) begin
        read_held <= 1'b1;
        s_axi_arready <= 1'b0;
      end else begin
        s_axi_arready <= ~read_held;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_fire) begin
      read_word <= s_axi_araddr[7:2];
    end
  end

  // read response
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_rvalid <= 1'b0;
    end else if (r_fire) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_done) begin
      s_axi_rvalid <= 1'b1;
    end
  end

  // The file holds its read data until the next read, which cannot start
  // before this response is taken, so the copy needs no enable.
  always_ff @(posedge aclk) begin
    s_axi_rdata <= read_data;
  end

endmodule
