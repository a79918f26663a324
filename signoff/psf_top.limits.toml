kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rgn_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ill_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.847]
output_ns = [0.0, 0.847]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_256x256 = 8.0 }

[[goal]]
figure = "bench_plane_cycles"
max = 8300

# Block outline: tiles square at 52% utilization (68.0 um at the frozen RTL), eight a row with
# channels of at most 10 um, give a width of about 618.8 um; about 7:2, taken as an aspect of
# at least 3.33, gives a height of at most 185.8 um.
[[goal]]
figure = "die_area_um2"
max = 115000
