# The supply bumps (power.sources) are written from the final layout by flow/bump_sources.tcl.
include = ["signoff/psf_top.limits.toml", "signoff/psf_top.sources.toml"]
# The layout checks read the top flat with its 16 tiles, about 430,000 cells.
patience = 4
design = "designs/psf_top.json"

[files]
synth = "build/psf_top/results/asap7/psf_top/base/1_2_yosys.v"
odb = "build/psf_top/results/asap7/psf_top/base/6_final.odb"
gds = "build/psf_top/results/asap7/psf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psf_top.shift.sdc"]

# The forwarded cfg_clk is a clock of its own in the SDC.
[[timing.clock]]
name = "cfg_clk_pin"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The top is laid out on a copy of the tile abstract without its M5 blockage (flow/mend_tile_lef.py),
# and blocks M5 over each tile with its own routing blockages instead (flow/top_macros.tcl).
[[macro]]
name = "psf_tile"
lef = "build/lef/psf_tile.lef"
gds = "build/psf_tile/results/asap7/psf_tile/base/6_final.gds"
lib = { slow = "build/psf_tile/views/psf_tile_slow.lib", typical = "build/psf_tile/views/psf_tile_typ.lib", fast = "build/psf_tile/views/psf_tile_fast.lib" }

# The SRAMs' abstracts are the flow's copies with a free band along the pin edge
# (flow/mend_sram_lef.py).
[[macro]]
name = "fakeram_256x128"
lef = "build/lef/fakeram_256x128.lef"

[[macro]]
name = "fakeram7_256x256"
lef = "build/lef/fakeram7_256x256.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floor plan and the chains are stitched after global placement; the RTL ties scan_out low and takes scan_in straight to the tiles"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through three-stage synchronizers"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so the low response bit is always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch a chain where it leaves its tile for the top's flops, added at scan stitching; it holds the tile's bit for half a period, because the tile's last flop clocks inside the tile, up to 180 ps after the top's"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and kernel-window lane is a 32-bit word, so the byte offset is not decoded"
