`verilator_config

// scan_in and test_mode stay on the tile for the stitched chain and the ICG cells
lint_off -rule UNUSEDSIGNAL -file "*rtl/psf_tile.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/psf_tile.sv" -match "*'test_mode'*"

// the fraction bits give only their carry, and the rounding sum drops its constant bit
lint_off -rule UNUSEDSIGNAL -file "*rtl/psf_mul_lane.sv" -match "*'fraction_bits'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/psf_mul_lane.sv" -match "*'rounded_sum'*"
