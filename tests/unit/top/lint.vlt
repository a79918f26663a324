`verilator_config

// Tile scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/psf_top.sv" -match "*'tile_scan_out'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/psf_tile.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/psf_tile.sv" -match "*'test_mode'*"
