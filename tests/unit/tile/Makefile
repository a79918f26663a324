ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/tests/unit/tile
BUILD := $(ROOT)/build/unit_tile
RTL   := $(addprefix $(ROOT)/rtl/,psf_tile.sv psf_acc_rf.sv psf_mul_lane.sv psf_kernel_row.sv psf_clock_gate.sv)
BENCH := $(HERE)/psf_tile_tb.sv
MUL_RTL := $(addprefix $(ROOT)/rtl/,psf_mul_lane.sv psf_clock_gate.sv)
MUL_BENCH := $(HERE)/psf_mul_lane_tb.sv
SEEDS := 1 2 3 4
SIZES := 24 32 40 48

.PHONY: test mul-full icarus lint synth clean

# VERILATOR
# The multiplier check runs first, then the tile with every register-file size for each seed.
test: $(BUILD)/verilator/Vpsf_tile_tb $(BUILD)/mul/Vpsf_mul_lane_tb
	@passed=0; failed=0; \
	log=$(BUILD)/mul.log; \
	if $(BUILD)/mul/Vpsf_mul_lane_tb > $$log 2>&1 && grep -q '^MUL TEST PASS' $$log && ! grep -q -E 'ERROR|Error' $$log; then \
	  passed=$$((passed + 1)); \
	else \
	  failed=$$((failed + 1)); \
	fi; \
	grep -E '^(MUL|ERROR)|Error' $$log | head -n 6; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/seed_$$seed.log; \
	  if $< +seed=$$seed > $$log 2>&1 && grep -q '^TILE TEST PASS' $$log && ! grep -q -E 'ERROR|Error' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -E '^(seed|TILE|ERROR)|Error' $$log | head -n 6; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/verilator/Vpsf_tile_tb: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module psf_tile_tb -Mdir $(BUILD)/verilator $(BENCH) $(RTL) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -n 30 $(BUILD)/verilator.log; exit 1; }

$(BUILD)/mul/Vpsf_mul_lane_tb: $(MUL_RTL) $(MUL_BENCH)
	@mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module psf_mul_lane_tb -Mdir $(BUILD)/mul $(MUL_BENCH) $(MUL_RTL) > $(BUILD)/mul_verilator.log 2>&1 \
	  || { tail -n 30 $(BUILD)/mul_verilator.log; exit 1; }

# Every intensity against every tap, about three minutes.
mul-full: $(BUILD)/mul/Vpsf_mul_lane_tb
	$< +full > $(BUILD)/mul_full.log 2>&1
	@grep -E '^(MUL|ERROR)|Error' $(BUILD)/mul_full.log | head -n 6
	@grep -q '^MUL TEST PASS' $(BUILD)/mul_full.log && ! grep -q -E 'ERROR|Error' $(BUILD)/mul_full.log

# ICARUS
icarus: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s psf_tile_tb -o $(BUILD)/icarus/psf_tile_tb.vvp $(BENCH) $(RTL)
	vvp -n $(BUILD)/icarus/psf_tile_tb.vvp +seed=1 > $(BUILD)/icarus/seed_1.log 2>&1
	@grep -E '^(seed|TILE|ERROR)|Error' $(BUILD)/icarus/seed_1.log | head -n 6
	@grep -q '^TILE TEST PASS' $(BUILD)/icarus/seed_1.log && ! grep -q -E 'ERROR|Error' $(BUILD)/icarus/seed_1.log

# LINT
lint:
	@for size in $(SIZES); do \
	  verilator --lint-only -Wall -GN=$$size --top-module psf_tile $(HERE)/lint.vlt $(RTL) || exit 1; \
	  echo "lint N=$$size clean"; \
	done

# SYNTHESIS SANITY
# The first run keeps the hierarchy so that a latch outside psf_clock_gate shows by module. The
# second is flat and without assertions, which gives the generic cell and flip-flop counts.
synth: $(BUILD)/synth/n32_stat.txt $(BUILD)/synth/n48_stat.txt
	@for size in 32 48; do \
	  echo "N=$$size"; \
	  sed -n '/cells$$/,/^$$/p' $(BUILD)/synth/n$${size}_stat.txt; \
	done

$(BUILD)/synth/n%_stat.txt: $(RTL)
	@mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/n$*_check.log -p "read_slang -j 4 --keep-hierarchy --top psf_tile -G N=$* $(RTL); \
	  synth -top psf_tile; check -assert; select -assert-none */t:\$$_DLATCH* psf_clock_gate*/* %d"
	yosys -q -l $(BUILD)/synth/n$*_flat.log -p "read_slang -j 4 --ignore-assertions --top psf_tile -G N=$* $(RTL); \
	  synth -top psf_tile; check -assert; tee -q -o $@ stat"

clean:
	rm -rf $(BUILD)
