include = "signoff/rxdsp.limits.toml"
design = "design.json"
patience = 4

# aclk is divided from clk outside the macro, with coincident rising edges
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/rxdsp/synth.v"
odb = "build/rxdsp/final.odb"
gds = "build/rxdsp/final.gds"

[[mode]]
name = "func"
sdc = ["flow/rxdsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rxdsp_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "lane_tile"
lef = "build/lane_tile/views/lane_tile.lef"
gds = "build/lane_tile/final.gds"
lib = { slow = "build/lane_tile/views/lane_tile_ss.lib", typical = "build/lane_tile/views/lane_tile_tt.lib", fast = "build/lane_tile/views/lane_tile_ff.lib" }

# The RTL ties every tile's scan_in to zero, and the stitch hangs them on top
# flops and on the tiles' own scan_out. They are held at zero like scan_en,
# because a tile reads scan_in only in shift mode.
[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement, through the tiles' own chains"

# IR drop is measured from the chip's bump array (doc/integration.rst)
[power]
# feed points written by signoff/bumps.py
sources.VDD = [["M9", 10.76, 13.08], ["M9", 10.76, 19.08], ["M9", 10.76, 25.08], ["M9", 17.96, 13.08], ["M9", 17.96, 19.08], ["M9", 17.96, 25.08], ["M9", 89.96, 13.08], ["M9", 89.96, 19.08], ["M9", 89.96, 25.08], ["M9", 97.16, 13.08], ["M9", 97.16, 19.08], ["M9", 97.16, 25.08], ["M9", 104.36, 13.08], ["M9", 104.36, 19.08], ["M9", 104.36, 25.08], ["M9", 176.36, 13.08], ["M9", 176.36, 19.08], ["M9", 176.36, 25.08], ["M9", 183.56, 13.08], ["M9", 183.56, 19.08], ["M9", 183.56, 25.08], ["M9", 190.76, 13.08], ["M9", 190.76, 19.08], ["M9", 190.76, 25.08], ["M9", 262.76, 13.08], ["M9", 262.76, 19.08], ["M9", 262.76, 25.08], ["M9", 269.96, 13.08], ["M9", 269.96, 19.08], ["M9", 269.96, 25.08], ["M9", 277.16, 13.08], ["M9", 277.16, 19.08], ["M9", 277.16, 25.08], ["M9", 349.16, 13.08], ["M9", 349.16, 19.08], ["M9", 349.16, 25.08], ["M9", 356.36, 13.08], ["M9", 356.36, 19.08], ["M9", 356.36, 25.08], ["M9", 363.56, 13.08], ["M9", 363.56, 19.08], ["M9", 363.56, 25.08], ["M9", 435.56, 13.08], ["M9", 435.56, 19.08], ["M9", 435.56, 25.08], ["M9", 442.76, 13.08], ["M9", 442.76, 19.08], ["M9", 442.76, 25.08], ["M9", 449.96, 13.08], ["M9", 449.96, 19.08], ["M9", 449.96, 25.08], ["M9", 521.96, 13.08], ["M9", 521.96, 19.08], ["M9", 521.96, 25.08], ["M9", 529.16, 13.08], ["M9", 529.16, 19.08], ["M9", 529.16, 25.08], ["M9", 536.36, 13.08], ["M9", 536.36, 19.08], ["M9", 536.36, 25.08], ["M9", 46.76, 51.24], ["M9", 46.76, 57.24], ["M9", 46.76, 63.24], ["M9", 53.96, 51.24], ["M9", 53.96, 57.24], ["M9", 53.96, 63.24], ["M9", 61.16, 51.24], ["M9", 61.16, 57.24], ["M9", 61.16, 63.24], ["M9", 133.16, 51.24], ["M9", 133.16, 57.24], ["M9", 133.16, 63.24], ["M9", 140.36, 51.24], ["M9", 140.36, 57.24], ["M9", 140.36, 63.24], ["M9", 147.56, 51.24], ["M9", 147.56, 57.24], ["M9", 147.56, 63.24], ["M9", 219.56, 51.24], ["M9", 219.56, 57.24], ["M9", 219.56, 63.24], ["M9", 226.76, 51.24], ["M9", 226.76, 57.24], ["M9", 226.76, 63.24], ["M9", 233.96, 51.24], ["M9", 233.96, 57.24], ["M9", 233.96, 63.24], ["M9", 305.96, 51.24], ["M9", 305.96, 57.24], ["M9", 305.96, 63.24], ["M9", 313.16, 51.24], ["M9", 313.16, 57.24], ["M9", 313.16, 63.24], ["M9", 320.36, 51.24], ["M9", 320.36, 57.24], ["M9", 320.36, 63.24], ["M9", 392.36, 51.24], ["M9", 392.36, 57.24], ["M9", 392.36, 63.24], ["M9", 399.56, 51.24], ["M9", 399.56, 57.24], ["M9", 399.56, 63.24], ["M9", 406.76, 51.24], ["M9", 406.76, 57.24], ["M9", 406.76, 63.24], ["M9", 478.76, 51.24], ["M9", 478.76, 57.24], ["M9", 478.76, 63.24], ["M9", 485.96, 51.24], ["M9", 485.96, 57.24], ["M9", 485.96, 63.24], ["M9", 493.16, 51.24], ["M9", 493.16, 57.24], ["M9", 493.16, 63.24], ["M9", 565.16, 51.24], ["M9", 565.16, 57.24], ["M9", 565.16, 63.24], ["M9", 572.36, 51.24], ["M9", 572.36, 57.24], ["M9", 572.36, 63.24], ["M9", 579.56, 51.24], ["M9", 579.56, 57.24], ["M9", 579.56, 63.24], ["M9", 10.76, 89.4], ["M9", 10.76, 95.4], ["M9", 10.76, 101.4], ["M9", 17.96, 89.4], ["M9", 17.96, 95.4], ["M9", 17.96, 101.4], ["M9", 89.96, 89.4], ["M9", 89.96, 95.4], ["M9", 89.96, 101.4], ["M9", 97.16, 89.4], ["M9", 97.16, 95.4], ["M9", 97.16, 101.4], ["M9", 104.36, 89.4], ["M9", 104.36, 95.4], ["M9", 104.36, 101.4], ["M9", 176.36, 89.4], ["M9", 176.36, 95.4], ["M9", 176.36, 101.4], ["M9", 183.56, 89.4], ["M9", 183.56, 95.4], ["M9", 183.56, 101.4], ["M9", 190.76, 89.4], ["M9", 190.76, 95.4], ["M9", 190.76, 101.4], ["M9", 262.76, 89.4], ["M9", 262.76, 95.4], ["M9", 262.76, 101.4], ["M9", 269.96, 89.4], ["M9", 269.96, 95.4], ["M9", 269.96, 101.4], ["M9", 277.16, 89.4], ["M9", 277.16, 95.4], ["M9", 277.16, 101.4], ["M9", 349.16, 89.4], ["M9", 349.16, 95.4], ["M9", 349.16, 101.4], ["M9", 356.36, 89.4], ["M9", 356.36, 95.4], ["M9", 356.36, 101.4], ["M9", 363.56, 89.4], ["M9", 363.56, 95.4], ["M9", 363.56, 101.4], ["M9", 435.56, 89.4], ["M9", 435.56, 95.4], ["M9", 435.56, 101.4], ["M9", 442.76, 89.4], ["M9", 442.76, 95.4], ["M9", 442.76, 101.4], ["M9", 449.96, 89.4], ["M9", 449.96, 95.4], ["M9", 449.96, 101.4], ["M9", 521.96, 89.4], ["M9", 521.96, 95.4], ["M9", 521.96, 101.4], ["M9", 529.16, 89.4], ["M9", 529.16, 95.4], ["M9", 529.16, 101.4], ["M9", 536.36, 89.4], ["M9", 536.36, 95.4], ["M9", 536.36, 101.4]]
sources.VSS = [["M9", 43.56, 13.08], ["M9", 43.56, 19.08], ["M9", 43.56, 25.08], ["M9", 50.76, 13.08], ["M9", 50.76, 19.08], ["M9", 50.76, 25.08], ["M9", 57.96, 13.08], ["M9", 57.96, 19.08], ["M9", 57.96, 25.08], ["M9", 129.96, 13.08], ["M9", 129.96, 19.08], ["M9", 129.96, 25.08], ["M9", 137.16, 13.08], ["M9", 137.16, 19.08], ["M9", 137.16, 25.08], ["M9", 144.36, 13.08], ["M9", 144.36, 19.08], ["M9", 144.36, 25.08], ["M9", 216.36, 13.08], ["M9", 216.36, 19.08], ["M9", 216.36, 25.08], ["M9", 223.56, 13.08], ["M9", 223.56, 19.08], ["M9", 223.56, 25.08], ["M9", 230.76, 13.08], ["M9", 230.76, 19.08], ["M9", 230.76, 25.08], ["M9", 302.76, 13.08], ["M9", 302.76, 19.08], ["M9", 302.76, 25.08], ["M9", 309.96, 13.08], ["M9", 309.96, 19.08], ["M9", 309.96, 25.08], ["M9", 317.16, 13.08], ["M9", 317.16, 19.08], ["M9", 317.16, 25.08], ["M9", 389.16, 13.08], ["M9", 389.16, 19.08], ["M9", 389.16, 25.08], ["M9", 396.36, 13.08], ["M9", 396.36, 19.08], ["M9", 396.36, 25.08], ["M9", 403.56, 13.08], ["M9", 403.56, 19.08], ["M9", 403.56, 25.08], ["M9", 475.56, 13.08], ["M9", 475.56, 19.08], ["M9", 475.56, 25.08], ["M9", 482.76, 13.08], ["M9", 482.76, 19.08], ["M9", 482.76, 25.08], ["M9", 489.96, 13.08], ["M9", 489.96, 19.08], ["M9", 489.96, 25.08], ["M9", 561.96, 13.08], ["M9", 561.96, 19.08], ["M9", 561.96, 25.08], ["M9", 569.16, 13.08], ["M9", 569.16, 19.08], ["M9", 569.16, 25.08], ["M9", 576.36, 13.08], ["M9", 576.36, 19.08], ["M9", 576.36, 25.08], ["M9", 7.56, 51.24], ["M9", 7.56, 57.24], ["M9", 7.56, 63.24], ["M9", 14.76, 51.24], ["M9", 14.76, 57.24], ["M9", 14.76, 63.24], ["M9", 86.76, 51.24], ["M9", 86.76, 57.24], ["M9", 86.76, 63.24], ["M9", 93.96, 51.24], ["M9", 93.96, 57.24], ["M9", 93.96, 63.24], ["M9", 101.16, 51.24], ["M9", 101.16, 57.24], ["M9", 101.16, 63.24], ["M9", 173.16, 51.24], ["M9", 173.16, 57.24], ["M9", 173.16, 63.24], ["M9", 180.36, 51.24], ["M9", 180.36, 57.24], ["M9", 180.36, 63.24], ["M9", 187.56, 51.24], ["M9", 187.56, 57.24], ["M9", 187.56, 63.24], ["M9", 259.56, 51.24], ["M9", 259.56, 57.24], ["M9", 259.56, 63.24], ["M9", 266.76, 51.24], ["M9", 266.76, 57.24], ["M9", 266.76, 63.24], ["M9", 273.96, 51.24], ["M9", 273.96, 57.24], ["M9", 273.96, 63.24], ["M9", 345.96, 51.24], ["M9", 345.96, 57.24], ["M9", 345.96, 63.24], ["M9", 353.16, 51.24], ["M9", 353.16, 57.24], ["M9", 353.16, 63.24], ["M9", 360.36, 51.24], ["M9", 360.36, 57.24], ["M9", 360.36, 63.24], ["M9", 432.36, 51.24], ["M9", 432.36, 57.24], ["M9", 432.36, 63.24], ["M9", 439.56, 51.24], ["M9", 439.56, 57.24], ["M9", 439.56, 63.24], ["M9", 446.76, 51.24], ["M9", 446.76, 57.24], ["M9", 446.76, 63.24], ["M9", 518.76, 51.24], ["M9", 518.76, 57.24], ["M9", 518.76, 63.24], ["M9", 525.96, 51.24], ["M9", 525.96, 57.24], ["M9", 525.96, 63.24], ["M9", 533.16, 51.24], ["M9", 533.16, 57.24], ["M9", 533.16, 63.24], ["M9", 43.56, 89.4], ["M9", 43.56, 95.4], ["M9", 43.56, 101.4], ["M9", 50.76, 89.4], ["M9", 50.76, 95.4], ["M9", 50.76, 101.4], ["M9", 57.96, 89.4], ["M9", 57.96, 95.4], ["M9", 57.96, 101.4], ["M9", 129.96, 89.4], ["M9", 129.96, 95.4], ["M9", 129.96, 101.4], ["M9", 137.16, 89.4], ["M9", 137.16, 95.4], ["M9", 137.16, 101.4], ["M9", 144.36, 89.4], ["M9", 144.36, 95.4], ["M9", 144.36, 101.4], ["M9", 216.36, 89.4], ["M9", 216.36, 95.4], ["M9", 216.36, 101.4], ["M9", 223.56, 89.4], ["M9", 223.56, 95.4], ["M9", 223.56, 101.4], ["M9", 230.76, 89.4], ["M9", 230.76, 95.4], ["M9", 230.76, 101.4], ["M9", 302.76, 89.4], ["M9", 302.76, 95.4], ["M9", 302.76, 101.4], ["M9", 309.96, 89.4], ["M9", 309.96, 95.4], ["M9", 309.96, 101.4], ["M9", 317.16, 89.4], ["M9", 317.16, 95.4], ["M9", 317.16, 101.4], ["M9", 389.16, 89.4], ["M9", 389.16, 95.4], ["M9", 389.16, 101.4], ["M9", 396.36, 89.4], ["M9", 396.36, 95.4], ["M9", 396.36, 101.4], ["M9", 403.56, 89.4], ["M9", 403.56, 95.4], ["M9", 403.56, 101.4], ["M9", 475.56, 89.4], ["M9", 475.56, 95.4], ["M9", 475.56, 101.4], ["M9", 482.76, 89.4], ["M9", 482.76, 95.4], ["M9", 482.76, 101.4], ["M9", 489.96, 89.4], ["M9", 489.96, 95.4], ["M9", 489.96, 101.4], ["M9", 561.96, 89.4], ["M9", 561.96, 95.4], ["M9", 561.96, 101.4], ["M9", 569.16, 89.4], ["M9", 569.16, 95.4], ["M9", 569.16, 101.4], ["M9", 576.36, 89.4], ["M9", 576.36, 95.4], ["M9", 576.36, 101.4]]

# AXI4-Lite as doc/interface.rst gives it: every response is OKAY, the two
# low address bits are ignored and every write is a whole word
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the response is always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "registers are whole 32-bit words at word addresses, so byte lanes and the low address bits are ignored"
