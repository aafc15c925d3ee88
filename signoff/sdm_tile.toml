include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"

[files]
synth = "build/sdm_tile/results/1_2_yosys.v"
odb = "build/sdm_tile/results/6_final.odb"
gds = "build/sdm_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement"

# budgets of the spine's registers, one channel away, split evenly with the tile
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.431]
output_ns = [0.0, 0.431]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.986]
output_ns = [0.0, 4.986]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
