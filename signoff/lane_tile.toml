include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

[files]
synth = "build/lane_tile/synth.v"
odb = "build/lane_tile/final.odb"
gds = "build/lane_tile/final.gds"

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
