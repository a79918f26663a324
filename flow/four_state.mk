# FOUR-STATE RESET SIMULATION
# Icarus runs psf_top from power-up with no register initialised. Run from the repository root,
# either through an include of this file or with make -f flow/four_state.mk four-state.
FOUR_STATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FOUR_STATE_OUT ?= $(FOUR_STATE_ROOT)/build/verif/four_state
FOUR_STATE_RTL = $(shell python3 $(FOUR_STATE_ROOT)/flow/design_files.py $(FOUR_STATE_ROOT)/designs/psf_top.json)
FOUR_STATE_MODELS = $(FOUR_STATE_ROOT)/tb/models/fakeram_256x128.sv $(FOUR_STATE_ROOT)/tb/models/fakeram7_256x256.sv
FOUR_STATE_BENCH = $(FOUR_STATE_ROOT)/tests/four_state/psf_four_state_tb.sv
FOUR_STATE_COMPILE = iverilog -g2012 -s psf_four_state_tb

.PHONY: four-state four-state-fault

four-state:
	mkdir -p $(FOUR_STATE_OUT)
	$(FOUR_STATE_COMPILE) -o $(FOUR_STATE_OUT)/psf_top.vvp $(FOUR_STATE_RTL) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH)
	vvp -n $(FOUR_STATE_OUT)/psf_top.vvp > $(FOUR_STATE_OUT)/psf_top.log 2>&1 || true
	grep -E "^(ERROR at|ERROR: [^/]|note|four-state|FOUR-STATE)" $(FOUR_STATE_OUT)/psf_top.log | head -n 20
	grep -q "^FOUR-STATE PASS" $(FOUR_STATE_OUT)/psf_top.log
	! grep -q "^ERROR" $(FOUR_STATE_OUT)/psf_top.log

# FAULT CASE
# The output pin register of a copy of psf_output loses its valid reset, so ill_valid must show X
# after the release. The target passes only when the check fails on that copy and names ill_valid.
FOUR_STATE_FAULT_OUT ?= $(FOUR_STATE_ROOT)/build/verif/four_state_fault
FOUR_STATE_FAULT_RTL = $(filter-out %/psf_output.sv,$(FOUR_STATE_RTL)) $(FOUR_STATE_FAULT_OUT)/psf_output.sv

four-state-fault:
	mkdir -p $(FOUR_STATE_FAULT_OUT)
	sed -f $(FOUR_STATE_ROOT)/tests/cases/four_state_output_reset.sed $(FOUR_STATE_ROOT)/rtl/psf_output.sv \
	  > $(FOUR_STATE_FAULT_OUT)/psf_output.sv
	! cmp -s $(FOUR_STATE_ROOT)/rtl/psf_output.sv $(FOUR_STATE_FAULT_OUT)/psf_output.sv
	$(FOUR_STATE_COMPILE) -o $(FOUR_STATE_FAULT_OUT)/psf_top.vvp $(FOUR_STATE_FAULT_RTL) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH)
	vvp -n $(FOUR_STATE_FAULT_OUT)/psf_top.vvp > $(FOUR_STATE_FAULT_OUT)/psf_top.log 2>&1 || true
	grep -E "^(ERROR at|ERROR: [^/]|note|four-state|FOUR-STATE)" $(FOUR_STATE_FAULT_OUT)/psf_top.log | head -n 20
	grep -q "^FOUR-STATE FAIL" $(FOUR_STATE_FAULT_OUT)/psf_top.log
	grep -q "ill_valid is X or Z" $(FOUR_STATE_FAULT_OUT)/psf_top.log
