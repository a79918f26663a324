# SCAN SHIFT
# Shift-mode simulation of the 16 block chains on the routed netlists. The fault run damages a
# copy of the top netlist in four chains and passes only if the check fails on each of them.
BUILD ?= $(CURDIR)/build
SCAN_WORK = $(BUILD)/scan
PSF_SCAN_TOP_NETLIST ?= $(BUILD)/psf_top/results/asap7/psf_top/base/6_final.v
PSF_SCAN_TILE_NETLIST ?= $(BUILD)/psf_tile/results/asap7/psf_tile/base/6_final.v

.PHONY: scan-shift scan-shift-fault

scan-shift:
	python3 tests/scan/scan_shift.py --top $(PSF_SCAN_TOP_NETLIST) --tile $(PSF_SCAN_TILE_NETLIST) \
	  --work $(SCAN_WORK)/shift --jobs 4

scan-shift-fault:
	python3 tests/cases/scan_chain_faults.py $(PSF_SCAN_TOP_NETLIST) $(SCAN_WORK)/fault/psf_top.v
	python3 tests/scan/scan_shift.py --top $(SCAN_WORK)/fault/psf_top.v --tile $(PSF_SCAN_TILE_NETLIST) \
	  --work $(SCAN_WORK)/fault --jobs 4 --expect-fail 2,3,5,11
