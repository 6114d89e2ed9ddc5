# Solver tile, hardened once and placed four times
include = "signoff/cdm_tile.limits.toml"
design = "designs/cdm_tile.json"

[files]
synth = "build/cdm_tile/synth.v"
odb = "build/cdm_tile/final.odb"
gds = "build/cdm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_tile_shift.sdc"]

# scan chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties the scan outputs low"
