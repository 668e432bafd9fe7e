include = "signoff/vbp_tile.limits.toml"
design = "designs/vbp_tile.json"
patience = 4

[files]
synth = "build/vbp_tile/synth.v"
odb = "build/vbp_tile/final.odb"
gds = "build/vbp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vbp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
