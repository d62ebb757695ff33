include = "signoff/galloon_mxu.limits.toml"
design = "design.json"
patience = 12

[files]
synth = "build/galloon_mxu/synth.v"
def = "build/galloon_mxu/final.def"
gds = "build/galloon_mxu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/galloon_mxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galloon_mxu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/mxu_tile.lef"
gds = "build/mxu_tile/final.gds"
lib = { slow = "build/mxu_tile/mxu_tile_SS.lib", typical = "build/mxu_tile/mxu_tile_TT.lib", fast = "build/mxu_tile/mxu_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, which rewires the scan inputs of the tiles at the west end of each row; scan_en is low in functional mode, where the tiles ignore their scan inputs"

[power]
workload = "test=workload"

# GOALS OF RELEASE 1.1
# The top's sign-off power and its cell area at release 1.0's.
[[goal]]
figure = "power_mw"
max = 280.0

[[goal]]
figure = "cell_area_um2"
max = 10100
