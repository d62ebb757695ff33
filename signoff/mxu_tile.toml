include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"
patience = 2

[files]
synth = "build/mxu_tile/synth.v"
def = "build/mxu_tile/final.def"
gds = "build/mxu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en is low in functional mode"

[power]
workload = "test=workload"
