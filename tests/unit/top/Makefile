ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/tests/unit/top
BUILD := $(ROOT)/build/unit_top
RTL   := $(wildcard $(ROOT)/rtl/*.sv)
MACROS := $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram7_256x256.sv
BENCH := $(HERE)/psf_top_tb.sv

.PHONY: test lint synth clean

# VERILATOR
test: $(BUILD)/verilator/Vpsf_top_tb $(BUILD)/vectors/summary.hex
	@cd $(BUILD) && ./verilator/Vpsf_top_tb > $(BUILD)/run.log 2>&1; \
	grep -E '^(ID|ZONE|KERNEL|STATUS|PLANES|ERRORS|input|kernel|second|TOP|ERROR at)|%Error|%Warning' $(BUILD)/run.log | head -n 40; \
	if grep -q '^TOP SMOKE TEST PASS' $(BUILD)/run.log && ! grep -q -E '^ERROR at|%Error' $(BUILD)/run.log; then \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "0 passed, 1 failed"; exit 1; \
	fi

$(BUILD)/vectors/summary.hex: $(HERE)/make_vectors.py $(ROOT)/model/psf_model.py
	python3 $(HERE)/make_vectors.py $(BUILD)/vectors

$(BUILD)/verilator/Vpsf_top_tb: $(RTL) $(MACROS) $(BENCH)
	@mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module psf_top_tb -Mdir $(BUILD)/verilator $(BENCH) $(RTL) $(MACROS) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -n 30 $(BUILD)/verilator.log; exit 1; }

# LINT
lint:
	verilator --lint-only -Wall --top-module psf_top $(HERE)/lint.vlt $(RTL) $(MACROS)

# SYNTHESIS SANITY
# Tiles and macros are black boxes. The first run keeps the hierarchy so that a latch outside
# psf_clock_gate shows by module. The second is flat and without assertions and gives the generic
# cell and flip-flop counts of the top's own logic.
BLACK_BOXES := --blackboxed-module psf_tile --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_256x256

synth: $(BUILD)/synth/flat_stat.txt
	@sed -n '/cells$$/,/^$$/p' $<

$(BUILD)/synth/flat_stat.txt: $(RTL) $(MACROS)
	@mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/check.log -p "read_slang -j 4 --keep-hierarchy --top psf_top $(BLACK_BOXES) $(RTL) $(MACROS); \
	  synth -top psf_top; check -assert; \
	  select -assert-none */t:\$$_DLATCH* psf_clock_gate*/* %d; tee -q -o $(BUILD)/synth/hier_stat.txt stat"
	yosys -q -l $(BUILD)/synth/flat.log -p "read_slang -j 4 --ignore-assertions --top psf_top $(BLACK_BOXES) $(RTL) $(MACROS); \
	  synth -flatten -top psf_top; check -assert; tee -q -o $@ stat"

clean:
	rm -rf $(BUILD)
