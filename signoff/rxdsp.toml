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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"
