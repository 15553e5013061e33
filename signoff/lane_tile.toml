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

# IR drop is measured from the sites where the top's via stacks land on the
# tile's M5 straps, the same for every tile
[power]
# feed points written by signoff/tile_sources.tcl from the top's grid, over g_tile[0].u_tile
sources.VDD = [["M5", 3.972, 4.000], ["M5", 3.972, 23.719], ["M5", 3.972, 36.865], ["M5", 3.972, 56.584], ["M5", 3.972, 69.730], ["M5", 3.972, 89.449], ["M5", 3.972, 102.595], ["M5", 9.372, 4.000], ["M5", 9.372, 23.719], ["M5", 9.372, 36.865], ["M5", 9.372, 56.584], ["M5", 9.372, 69.730], ["M5", 9.372, 89.449], ["M5", 9.372, 102.595], ["M5", 14.772, 4.000], ["M5", 14.772, 23.719], ["M5", 14.772, 36.865], ["M5", 14.772, 56.584], ["M5", 14.772, 69.730], ["M5", 14.772, 89.449], ["M5", 14.772, 102.595], ["M5", 20.172, 4.000], ["M5", 20.172, 23.719], ["M5", 20.172, 36.865], ["M5", 20.172, 56.584], ["M5", 20.172, 69.730], ["M5", 20.172, 89.449], ["M5", 20.172, 102.595], ["M5", 25.572, 4.000], ["M5", 25.572, 23.719], ["M5", 25.572, 36.865], ["M5", 25.572, 56.584], ["M5", 25.572, 69.730], ["M5", 25.572, 89.449], ["M5", 25.572, 102.595], ["M5", 30.972, 4.000], ["M5", 30.972, 23.719], ["M5", 30.972, 36.865], ["M5", 30.972, 56.584], ["M5", 30.972, 69.730], ["M5", 30.972, 89.449], ["M5", 30.972, 102.595], ["M5", 36.372, 4.000], ["M5", 36.372, 23.719], ["M5", 36.372, 36.865], ["M5", 36.372, 56.584], ["M5", 36.372, 69.730], ["M5", 36.372, 89.449], ["M5", 36.372, 102.595], ["M5", 41.772, 4.000], ["M5", 41.772, 23.719], ["M5", 41.772, 36.865], ["M5", 41.772, 56.584], ["M5", 41.772, 69.730], ["M5", 41.772, 89.449], ["M5", 41.772, 102.595], ["M5", 47.172, 4.000], ["M5", 47.172, 23.719], ["M5", 47.172, 36.865], ["M5", 47.172, 56.584], ["M5", 47.172, 69.730], ["M5", 47.172, 89.449], ["M5", 47.172, 102.595], ["M5", 52.572, 4.000], ["M5", 52.572, 23.719], ["M5", 52.572, 36.865], ["M5", 52.572, 56.584], ["M5", 52.572, 69.730], ["M5", 52.572, 89.449], ["M5", 52.572, 102.595], ["M5", 57.972, 4.000], ["M5", 57.972, 23.719], ["M5", 57.972, 36.865], ["M5", 57.972, 56.584], ["M5", 57.972, 69.730], ["M5", 57.972, 89.449], ["M5", 57.972, 102.595]]
sources.VSS = [["M5", 3.780, 1.529], ["M5", 3.780, 20.719], ["M5", 3.780, 33.865], ["M5", 3.780, 53.234], ["M5", 3.780, 53.934], ["M5", 3.780, 73.303], ["M5", 3.780, 86.449], ["M5", 3.780, 106.168], ["M5", 9.180, 1.529], ["M5", 9.180, 20.719], ["M5", 9.180, 33.865], ["M5", 9.180, 53.234], ["M5", 9.180, 53.934], ["M5", 9.180, 73.303], ["M5", 9.180, 86.449], ["M5", 9.180, 106.168], ["M5", 14.580, 1.529], ["M5", 14.580, 20.719], ["M5", 14.580, 33.865], ["M5", 14.580, 53.234], ["M5", 14.580, 53.934], ["M5", 14.580, 73.303], ["M5", 14.580, 86.449], ["M5", 14.580, 106.168], ["M5", 19.980, 1.529], ["M5", 19.980, 20.719], ["M5", 19.980, 33.865], ["M5", 19.980, 53.234], ["M5", 19.980, 53.934], ["M5", 19.980, 73.303], ["M5", 19.980, 86.449], ["M5", 19.980, 106.168], ["M5", 25.380, 1.529], ["M5", 25.380, 20.719], ["M5", 25.380, 33.865], ["M5", 25.380, 53.234], ["M5", 25.380, 53.934], ["M5", 25.380, 73.303], ["M5", 25.380, 86.449], ["M5", 25.380, 106.168], ["M5", 30.780, 1.529], ["M5", 30.780, 20.719], ["M5", 30.780, 33.865], ["M5", 30.780, 53.234], ["M5", 30.780, 53.934], ["M5", 30.780, 73.303], ["M5", 30.780, 86.449], ["M5", 30.780, 106.168], ["M5", 36.180, 1.529], ["M5", 36.180, 20.719], ["M5", 36.180, 33.865], ["M5", 36.180, 53.234], ["M5", 36.180, 53.934], ["M5", 36.180, 73.303], ["M5", 36.180, 86.449], ["M5", 36.180, 106.168], ["M5", 41.580, 1.529], ["M5", 41.580, 20.719], ["M5", 41.580, 33.865], ["M5", 41.580, 53.234], ["M5", 41.580, 53.934], ["M5", 41.580, 73.303], ["M5", 41.580, 86.449], ["M5", 41.580, 106.168], ["M5", 46.980, 1.529], ["M5", 46.980, 20.719], ["M5", 46.980, 33.865], ["M5", 46.980, 53.234], ["M5", 46.980, 53.934], ["M5", 46.980, 73.303], ["M5", 46.980, 86.449], ["M5", 46.980, 106.168], ["M5", 52.380, 1.529], ["M5", 52.380, 20.719], ["M5", 52.380, 33.865], ["M5", 52.380, 53.234], ["M5", 52.380, 53.934], ["M5", 52.380, 73.303], ["M5", 52.380, 86.449], ["M5", 52.380, 106.168], ["M5", 57.780, 1.529], ["M5", 57.780, 20.719], ["M5", 57.780, 33.865], ["M5", 57.780, 53.234], ["M5", 57.780, 53.934], ["M5", 57.780, 73.303], ["M5", 57.780, 86.449], ["M5", 57.780, 106.168]]
