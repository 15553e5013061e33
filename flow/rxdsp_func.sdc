# rxdsp, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock
# Divided by two outside the macro with rising edges on every other clk edge.
# Both clocks are timed as one system, so there are no clock groups.
create_clock -name aclk -period 1818 -waveform {0 909} [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Both clocks are ideal at their pins, which may arrive up to 30 ps apart, so
# paths between the domains carry that skew on top of the uncertainty:
# 27 + 30 ps for setup, and 40 ps for hold (8 + 30 rounded up).
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 57
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 40
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 57
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 40

# Scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set clock_ports [get_ports {clk aclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] $clock_ports]
# The timing model leaves the clock pins undriven, because the chip's tree drives them.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
}
set_load 5 [all_outputs]

# Port groups
set stokes_in [get_ports {stokes_data[*] stokes_valid}]
set stokes_out [get_ports stokes_ready]
set soft_in [get_ports soft_ready]
set soft_out [get_ports {soft_data[*] soft_valid}]
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
  s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set core_in [get_ports {rst_n scan_en scan_in[*]}]
set core_out [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Converter interface
set_input_delay {*}$clk_outside -max 380 $stokes_in
set_input_delay {*}$clk_outside -min 0 $stokes_in
set_output_delay {*}$clk_outside -max 380 $stokes_out
set_output_delay {*}$clk_outside -min 0 $stokes_out

# FEC decoder interface
set_input_delay {*}$clk_outside -max 450 $soft_in
set_input_delay {*}$clk_outside -min 0 $soft_in
set_output_delay {*}$clk_outside -max 450 $soft_out
set_output_delay {*}$clk_outside -min 0 $soft_out

# AXI4-Lite
set_input_delay {*}$aclk_outside -max 900 $axi_in
set_input_delay {*}$aclk_outside -min 0 $axi_in
set_output_delay {*}$aclk_outside -max 900 $axi_out
set_output_delay {*}$aclk_outside -min 0 $axi_out

# Resets and scan
set_input_delay {*}$clk_outside -max 450 $core_in
set_input_delay {*}$clk_outside -min 0 $core_in
set_input_delay {*}$aclk_outside -max 450 [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0 [get_ports aresetn]
set_output_delay {*}$clk_outside -max 450 $core_out
set_output_delay {*}$clk_outside -min 0 $core_out

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
