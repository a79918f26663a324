include = "signoff/psf_tile.limits.toml"
design = "designs/psf_tile.json"

[files]
synth = "build/psf_tile/results/asap7/psf_tile/base/1_2_yosys.v"
odb = "build/psf_tile/results/asap7/psf_tile/base/6_final.odb"
gds = "build/psf_tile/results/asap7/psf_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psf_tile.shift.sdc"]

# Port budgets from the top's placement (constraints/psf_tile.common.sdc).
[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops after the floor plan and the chain is stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every tile keeps the block's test port, and no tile logic depends on test mode"
