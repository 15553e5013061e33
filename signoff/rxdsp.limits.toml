# Prasiolite-RXDSP top level: the specification's limits.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 16,000 cells of the top's own logic
cells = 32000

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# AXI clock, divided from the core clock and synchronous to it
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# converter interface, which abuts
[[timing.port]]
name = "stokes_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# FEC decoder interface
[[timing.port]]
name = "soft_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AXI4-Lite, against the AXI clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# resets and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the top's share of the 2% static drop; each tile holds 0.6%
[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "M7"

# each SRAM macro counts 3 mW
[power]
macro_mw = { fakeregfile_32x46 = 3.0 }

# eight dual-polarization symbols per cycle, from the sustained workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

# outline at RTL freeze: 52% starting utilization of the top's own frozen
# netlist after scan swap and planned repeaters, the eight tiles, the SRAMs
# with their halos and the margin ring (66,171 um2 at freeze without repeaters)
[[goal]]
figure = "die_area_um2"
max = 68000.0
