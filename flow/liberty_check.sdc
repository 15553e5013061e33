# Hand-off Liberty check of rxdsp (ps, fF), read by the flat netlists and by the view alike

# Clocks
# Ideal at the ports and without uncertainty, because a view describes the
# macro from its pins and the chip top adds its own margins.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name aclk -period 1818 -waveform {0 909} [get_ports aclk]

# Functional mode
set_case_analysis 0 [get_ports scan_en]

# Converter and FEC decoder interfaces, resets
set clk_in [get_ports {stokes_data[*] stokes_valid soft_ready rst_n scan_in[*]}]
set clk_out [get_ports {stokes_ready soft_data[*] soft_valid scan_out[*]}]
set_input_delay 0 -clock clk $clk_in
set_output_delay 0 -clock clk $clk_out

# AXI4-Lite
set aclk_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready aresetn}]
set aclk_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay 0 -clock aclk $aclk_in
set_output_delay 0 -clock aclk $aclk_out

# Pins are driven with a fixed slew and no driving cell, so that no driver
# delay enters either side of the comparison. Outputs see the hand-off load.
set_input_transition 10 [all_inputs]
set_load 5 [all_outputs]
