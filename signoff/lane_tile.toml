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
sources.VDD = [["M5", 3.972, 4.000], ["M5", 3.972, 10.573], ["M5", 3.972, 17.146], ["M5", 3.972, 23.719], ["M5", 3.972, 30.292], ["M5", 3.972, 36.865], ["M5", 3.972, 43.438], ["M5", 3.972, 50.011], ["M5", 3.972, 56.584], ["M5", 3.972, 63.157], ["M5", 3.972, 69.730], ["M5", 3.972, 76.303], ["M5", 3.972, 82.876], ["M5", 3.972, 89.449], ["M5", 3.972, 96.022], ["M5", 3.972, 102.595], ["M5", 9.372, 4.000], ["M5", 9.372, 10.573], ["M5", 9.372, 17.146], ["M5", 9.372, 23.719], ["M5", 9.372, 30.292], ["M5", 9.372, 36.865], ["M5", 9.372, 43.438], ["M5", 9.372, 50.011], ["M5", 9.372, 56.584], ["M5", 9.372, 63.157], ["M5", 9.372, 69.730], ["M5", 9.372, 76.303], ["M5", 9.372, 82.876], ["M5", 9.372, 89.449], ["M5", 9.372, 96.022], ["M5", 9.372, 102.595], ["M5", 14.772, 4.000], ["M5", 14.772, 10.573], ["M5", 14.772, 17.146], ["M5", 14.772, 23.719], ["M5", 14.772, 30.292], ["M5", 14.772, 36.865], ["M5", 14.772, 43.438], ["M5", 14.772, 50.011], ["M5", 14.772, 56.584], ["M5", 14.772, 63.157], ["M5", 14.772, 69.730], ["M5", 14.772, 76.303], ["M5", 14.772, 82.876], ["M5", 14.772, 89.449], ["M5", 14.772, 96.022], ["M5", 14.772, 102.595], ["M5", 20.172, 4.000], ["M5", 20.172, 10.573], ["M5", 20.172, 17.146], ["M5", 20.172, 23.719], ["M5", 20.172, 30.292], ["M5", 20.172, 36.865], ["M5", 20.172, 43.438], ["M5", 20.172, 50.011], ["M5", 20.172, 56.584], ["M5", 20.172, 63.157], ["M5", 20.172, 69.730], ["M5", 20.172, 76.303], ["M5", 20.172, 82.876], ["M5", 20.172, 89.449], ["M5", 20.172, 96.022], ["M5", 20.172, 102.595], ["M5", 25.572, 4.000], ["M5", 25.572, 10.573], ["M5", 25.572, 17.146], ["M5", 25.572, 23.719], ["M5", 25.572, 30.292], ["M5", 25.572, 36.865], ["M5", 25.572, 43.438], ["M5", 25.572, 50.011], ["M5", 25.572, 56.584], ["M5", 25.572, 63.157], ["M5", 25.572, 69.730], ["M5", 25.572, 76.303], ["M5", 25.572, 82.876], ["M5", 25.572, 89.449], ["M5", 25.572, 96.022], ["M5", 25.572, 102.595], ["M5", 30.972, 4.000], ["M5", 30.972, 10.573], ["M5", 30.972, 17.146], ["M5", 30.972, 23.719], ["M5", 30.972, 30.292], ["M5", 30.972, 36.865], ["M5", 30.972, 43.438], ["M5", 30.972, 50.011], ["M5", 30.972, 56.584], ["M5", 30.972, 63.157], ["M5", 30.972, 69.730], ["M5", 30.972, 76.303], ["M5", 30.972, 82.876], ["M5", 30.972, 89.449], ["M5", 30.972, 96.022], ["M5", 30.972, 102.595], ["M5", 36.372, 4.000], ["M5", 36.372, 10.573], ["M5", 36.372, 17.146], ["M5", 36.372, 23.719], ["M5", 36.372, 30.292], ["M5", 36.372, 36.865], ["M5", 36.372, 43.438], ["M5", 36.372, 50.011], ["M5", 36.372, 56.584], ["M5", 36.372, 63.157], ["M5", 36.372, 69.730], ["M5", 36.372, 76.303], ["M5", 36.372, 82.876], ["M5", 36.372, 89.449], ["M5", 36.372, 96.022], ["M5", 36.372, 102.595], ["M5", 41.772, 4.000], ["M5", 41.772, 10.573], ["M5", 41.772, 17.146], ["M5", 41.772, 23.719], ["M5", 41.772, 30.292], ["M5", 41.772, 36.865], ["M5", 41.772, 43.438], ["M5", 41.772, 50.011], ["M5", 41.772, 56.584], ["M5", 41.772, 63.157], ["M5", 41.772, 69.730], ["M5", 41.772, 76.303], ["M5", 41.772, 82.876], ["M5", 41.772, 89.449], ["M5", 41.772, 96.022], ["M5", 41.772, 102.595], ["M5", 47.172, 4.000], ["M5", 47.172, 10.573], ["M5", 47.172, 17.146], ["M5", 47.172, 23.719], ["M5", 47.172, 30.292], ["M5", 47.172, 36.865], ["M5", 47.172, 43.438], ["M5", 47.172, 50.011], ["M5", 47.172, 56.584], ["M5", 47.172, 63.157], ["M5", 47.172, 69.730], ["M5", 47.172, 76.303], ["M5", 47.172, 82.876], ["M5", 47.172, 89.449], ["M5", 47.172, 96.022], ["M5", 47.172, 102.595], ["M5", 52.572, 4.000], ["M5", 52.572, 10.573], ["M5", 52.572, 17.146], ["M5", 52.572, 23.719], ["M5", 52.572, 30.292], ["M5", 52.572, 36.865], ["M5", 52.572, 43.438], ["M5", 52.572, 50.011], ["M5", 52.572, 56.584], ["M5", 52.572, 63.157], ["M5", 52.572, 69.730], ["M5", 52.572, 76.303], ["M5", 52.572, 82.876], ["M5", 52.572, 89.449], ["M5", 52.572, 96.022], ["M5", 52.572, 102.595], ["M5", 57.972, 4.000], ["M5", 57.972, 10.573], ["M5", 57.972, 17.146], ["M5", 57.972, 23.719], ["M5", 57.972, 30.292], ["M5", 57.972, 36.865], ["M5", 57.972, 43.438], ["M5", 57.972, 50.011], ["M5", 57.972, 56.584], ["M5", 57.972, 63.157], ["M5", 57.972, 69.730], ["M5", 57.972, 76.303], ["M5", 57.972, 82.876], ["M5", 57.972, 89.449], ["M5", 57.972, 96.022], ["M5", 57.972, 102.595]]
sources.VSS = [["M5", 3.780, 1.529], ["M5", 3.780, 7.573], ["M5", 3.780, 14.146], ["M5", 3.780, 20.719], ["M5", 3.780, 27.292], ["M5", 3.780, 33.865], ["M5", 3.780, 40.438], ["M5", 3.780, 47.011], ["M5", 3.780, 53.584], ["M5", 3.780, 60.157], ["M5", 3.780, 66.730], ["M5", 3.780, 73.303], ["M5", 3.780, 79.876], ["M5", 3.780, 86.449], ["M5", 3.780, 93.022], ["M5", 3.780, 99.595], ["M5", 3.780, 106.168], ["M5", 9.180, 1.529], ["M5", 9.180, 7.573], ["M5", 9.180, 14.146], ["M5", 9.180, 20.719], ["M5", 9.180, 27.292], ["M5", 9.180, 33.865], ["M5", 9.180, 40.438], ["M5", 9.180, 47.011], ["M5", 9.180, 53.584], ["M5", 9.180, 60.157], ["M5", 9.180, 66.730], ["M5", 9.180, 73.303], ["M5", 9.180, 79.876], ["M5", 9.180, 86.449], ["M5", 9.180, 93.022], ["M5", 9.180, 99.595], ["M5", 9.180, 106.168], ["M5", 14.580, 1.529], ["M5", 14.580, 7.573], ["M5", 14.580, 14.146], ["M5", 14.580, 20.719], ["M5", 14.580, 27.292], ["M5", 14.580, 33.865], ["M5", 14.580, 40.438], ["M5", 14.580, 47.011], ["M5", 14.580, 53.584], ["M5", 14.580, 60.157], ["M5", 14.580, 66.730], ["M5", 14.580, 73.303], ["M5", 14.580, 79.876], ["M5", 14.580, 86.449], ["M5", 14.580, 93.022], ["M5", 14.580, 99.595], ["M5", 14.580, 106.168], ["M5", 19.980, 1.529], ["M5", 19.980, 7.573], ["M5", 19.980, 14.146], ["M5", 19.980, 20.719], ["M5", 19.980, 27.292], ["M5", 19.980, 33.865], ["M5", 19.980, 40.438], ["M5", 19.980, 47.011], ["M5", 19.980, 53.584], ["M5", 19.980, 60.157], ["M5", 19.980, 66.730], ["M5", 19.980, 73.303], ["M5", 19.980, 79.876], ["M5", 19.980, 86.449], ["M5", 19.980, 93.022], ["M5", 19.980, 99.595], ["M5", 19.980, 106.168], ["M5", 25.380, 1.529], ["M5", 25.380, 7.573], ["M5", 25.380, 14.146], ["M5", 25.380, 20.719], ["M5", 25.380, 27.292], ["M5", 25.380, 33.865], ["M5", 25.380, 40.438], ["M5", 25.380, 47.011], ["M5", 25.380, 53.584], ["M5", 25.380, 60.157], ["M5", 25.380, 66.730], ["M5", 25.380, 73.303], ["M5", 25.380, 79.876], ["M5", 25.380, 86.449], ["M5", 25.380, 93.022], ["M5", 25.380, 99.595], ["M5", 25.380, 106.168], ["M5", 30.780, 1.529], ["M5", 30.780, 7.573], ["M5", 30.780, 14.146], ["M5", 30.780, 20.719], ["M5", 30.780, 27.292], ["M5", 30.780, 33.865], ["M5", 30.780, 40.438], ["M5", 30.780, 47.011], ["M5", 30.780, 53.584], ["M5", 30.780, 60.157], ["M5", 30.780, 66.730], ["M5", 30.780, 73.303], ["M5", 30.780, 79.876], ["M5", 30.780, 86.449], ["M5", 30.780, 93.022], ["M5", 30.780, 99.595], ["M5", 30.780, 106.168], ["M5", 36.180, 1.529], ["M5", 36.180, 7.573], ["M5", 36.180, 14.146], ["M5", 36.180, 20.719], ["M5", 36.180, 27.292], ["M5", 36.180, 33.865], ["M5", 36.180, 40.438], ["M5", 36.180, 47.011], ["M5", 36.180, 53.584], ["M5", 36.180, 60.157], ["M5", 36.180, 66.730], ["M5", 36.180, 73.303], ["M5", 36.180, 79.876], ["M5", 36.180, 86.449], ["M5", 36.180, 93.022], ["M5", 36.180, 99.595], ["M5", 36.180, 106.168], ["M5", 41.580, 1.529], ["M5", 41.580, 7.573], ["M5", 41.580, 14.146], ["M5", 41.580, 20.719], ["M5", 41.580, 27.292], ["M5", 41.580, 33.865], ["M5", 41.580, 40.438], ["M5", 41.580, 47.011], ["M5", 41.580, 53.584], ["M5", 41.580, 60.157], ["M5", 41.580, 66.730], ["M5", 41.580, 73.303], ["M5", 41.580, 79.876], ["M5", 41.580, 86.449], ["M5", 41.580, 93.022], ["M5", 41.580, 99.595], ["M5", 41.580, 106.168], ["M5", 46.980, 1.529], ["M5", 46.980, 7.573], ["M5", 46.980, 14.146], ["M5", 46.980, 20.719], ["M5", 46.980, 27.292], ["M5", 46.980, 33.865], ["M5", 46.980, 40.438], ["M5", 46.980, 47.011], ["M5", 46.980, 53.584], ["M5", 46.980, 60.157], ["M5", 46.980, 66.730], ["M5", 46.980, 73.303], ["M5", 46.980, 79.876], ["M5", 46.980, 86.449], ["M5", 46.980, 93.022], ["M5", 46.980, 99.595], ["M5", 46.980, 106.168], ["M5", 52.380, 1.529], ["M5", 52.380, 7.573], ["M5", 52.380, 14.146], ["M5", 52.380, 20.719], ["M5", 52.380, 27.292], ["M5", 52.380, 33.865], ["M5", 52.380, 40.438], ["M5", 52.380, 47.011], ["M5", 52.380, 53.584], ["M5", 52.380, 60.157], ["M5", 52.380, 66.730], ["M5", 52.380, 73.303], ["M5", 52.380, 79.876], ["M5", 52.380, 86.449], ["M5", 52.380, 93.022], ["M5", 52.380, 99.595], ["M5", 52.380, 106.168], ["M5", 57.780, 1.529], ["M5", 57.780, 7.573], ["M5", 57.780, 14.146], ["M5", 57.780, 20.719], ["M5", 57.780, 27.292], ["M5", 57.780, 33.865], ["M5", 57.780, 40.438], ["M5", 57.780, 47.011], ["M5", 57.780, 53.584], ["M5", 57.780, 60.157], ["M5", 57.780, 66.730], ["M5", 57.780, 73.303], ["M5", 57.780, 79.876], ["M5", 57.780, 86.449], ["M5", 57.780, 93.022], ["M5", 57.780, 99.595], ["M5", 57.780, 106.168]]
