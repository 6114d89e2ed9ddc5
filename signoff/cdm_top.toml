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

# Budgets that the locked limits leave open, from the interface document:
# joint_ready, the scan ports in both modes, and the shift mode of every
# interface.
[[timing.port]]
name = "joint_ready"
modes = ["func"]
output_ns = [0.0, 3.7]
load_ff = 10

[[timing.port]]
name = "scan_in[94]"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
[[timing.port]]
name = "scan_in[95]"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
[[timing.port]]
name = "scan_out[94]"
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 10
[[timing.port]]
name = "scan_out[95]"
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 10
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.7]
load_ff = 10
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 30
[[timing.port]]
name = "joint_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 10
[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20
[[timing.port]]
name = "*"
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
