# Top level: SRAMs, kinematics, feeders, min tree and four hardened tiles
include = "signoff/cdm_top.limits.toml"
design = "designs/cdm_top.json"
patience = 4

[files]
synth = "build/cdm_top/synth.v"
odb = "build/cdm_top/final.odb"
gds = "build/cdm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "cdm_tile"
lef = "build/cdm_tile/views/cdm_tile.lef"
gds = "build/cdm_tile/final.gds"
lib = { slow = "build/cdm_tile/views/cdm_tile_slow.lib", typical = "build/cdm_tile/views/cdm_tile_typ.lib", fast = "build/cdm_tile/views/cdm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties the top's own scan outputs low"
