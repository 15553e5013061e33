include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

[files]
synth = "build/lane_tile/synth.v"
odb = "build/lane_tile/final.odb"
gds = "build/lane_tile/final.gds"

# The bench runs the whole macro, SRAMs included
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["flow/lane_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# Port budgets of the tile. Every port meets a register inside the tile, and
# the top's side of each path (wires of up to about 250 um to the far tiles)
# gets 600 of the 909 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
