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
# Sources at the points where the top's M8 straps land on the tile's M5 straps, so that the
# strap between two landings counts in the tile's share of the drop.
sources.VDD = [["M5", 2.910, 3.113], ["M5", 8.310, 3.113], ["M5", 13.710, 3.113], ["M5", 19.110, 3.113], ["M5", 24.510, 3.113], ["M5", 29.910, 3.113], ["M5", 35.310, 3.113], ["M5", 40.710, 3.113], ["M5", 46.110, 3.113], ["M5", 51.510, 3.113], ["M5", 56.910, 3.113], ["M5", 62.310, 3.113], ["M5", 67.710, 3.113], ["M5", 73.110, 3.113], ["M5", 78.510, 3.113], ["M5", 2.910, 21.821], ["M5", 8.310, 21.821], ["M5", 13.710, 21.821], ["M5", 19.110, 21.821], ["M5", 24.510, 21.821], ["M5", 29.910, 21.821], ["M5", 35.310, 21.821], ["M5", 40.710, 21.821], ["M5", 46.110, 21.821], ["M5", 51.510, 21.821], ["M5", 56.910, 21.821], ["M5", 62.310, 21.821], ["M5", 67.710, 21.821], ["M5", 73.110, 21.821], ["M5", 78.510, 21.821], ["M5", 2.910, 40.529], ["M5", 8.310, 40.529], ["M5", 13.710, 40.529], ["M5", 19.110, 40.529], ["M5", 24.510, 40.529], ["M5", 29.910, 40.529], ["M5", 35.310, 40.529], ["M5", 40.710, 40.529], ["M5", 46.110, 40.529], ["M5", 51.510, 40.529], ["M5", 56.910, 40.529], ["M5", 62.310, 40.529], ["M5", 67.710, 40.529], ["M5", 73.110, 40.529], ["M5", 78.510, 40.529], ["M5", 2.910, 59.237], ["M5", 8.310, 59.237], ["M5", 13.710, 59.237], ["M5", 19.110, 59.237], ["M5", 24.510, 59.237], ["M5", 29.910, 59.237], ["M5", 35.310, 59.237], ["M5", 40.710, 59.237], ["M5", 46.110, 59.237], ["M5", 51.510, 59.237], ["M5", 56.910, 59.237], ["M5", 62.310, 59.237], ["M5", 67.710, 59.237], ["M5", 73.110, 59.237], ["M5", 78.510, 59.237]]
sources.VSS = [["M5", 2.430, 3.673], ["M5", 7.830, 3.673], ["M5", 13.230, 3.673], ["M5", 18.630, 3.673], ["M5", 24.030, 3.673], ["M5", 29.430, 3.673], ["M5", 34.830, 3.673], ["M5", 40.230, 3.673], ["M5", 45.630, 3.673], ["M5", 51.030, 3.673], ["M5", 56.430, 3.673], ["M5", 61.830, 3.673], ["M5", 67.230, 3.673], ["M5", 72.630, 3.673], ["M5", 78.030, 3.673], ["M5", 2.430, 22.381], ["M5", 7.830, 22.381], ["M5", 13.230, 22.381], ["M5", 18.630, 22.381], ["M5", 24.030, 22.381], ["M5", 29.430, 22.381], ["M5", 34.830, 22.381], ["M5", 40.230, 22.381], ["M5", 45.630, 22.381], ["M5", 51.030, 22.381], ["M5", 56.430, 22.381], ["M5", 61.830, 22.381], ["M5", 67.230, 22.381], ["M5", 72.630, 22.381], ["M5", 78.030, 22.381], ["M5", 2.430, 41.089], ["M5", 7.830, 41.089], ["M5", 13.230, 41.089], ["M5", 18.630, 41.089], ["M5", 24.030, 41.089], ["M5", 29.430, 41.089], ["M5", 34.830, 41.089], ["M5", 40.230, 41.089], ["M5", 45.630, 41.089], ["M5", 51.030, 41.089], ["M5", 56.430, 41.089], ["M5", 61.830, 41.089], ["M5", 67.230, 41.089], ["M5", 72.630, 41.089], ["M5", 78.030, 41.089], ["M5", 2.430, 59.797], ["M5", 7.830, 59.797], ["M5", 13.230, 59.797], ["M5", 18.630, 59.797], ["M5", 24.030, 59.797], ["M5", 29.430, 59.797], ["M5", 34.830, 59.797], ["M5", 40.230, 59.797], ["M5", 45.630, 59.797], ["M5", 51.030, 59.797], ["M5", 56.430, 59.797], ["M5", 61.830, 59.797], ["M5", 67.230, 59.797], ["M5", 72.630, 59.797], ["M5", 78.030, 59.797]]

# Tile port budgets, derived from the top floorplan in the specification
[[timing.port]]
name = "res_in*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_out*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
