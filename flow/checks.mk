# OWN CHECKS
# The project's own checks of what sign-off does not judge, on the layouts and parasitics that
# the sign-off runs of both levels wrote and on the top's synthesized netlist. Each check prints
# its figures and fails the target when a limit is missed or the check cannot run.
# own-checks-faults feeds every check a damaged input and passes only when each check fails on
# it. Run from the repository root, through an include of this file or with make -f
# flow/checks.mk.
BUILD ?= $(CURDIR)/build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
TILE_RESULTS ?= $(BUILD)/psf_tile/results/asap7/psf_tile/base
TOP_RESULTS ?= $(BUILD)/psf_top/results/asap7/psf_top/base

CHECKS_OUT ?= $(BUILD)/checks
CHECKS_TILE ?= $(BUILD)/signoff/psf_tile
CHECKS_TOP ?= $(BUILD)/signoff/psf_top
CHECKS_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
CHECKS_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
CHECKS_STAGE ?= final
CHECKS_THREADS ?= $(if $(filter 1 2 3,$(NUM_CORES)),$(NUM_CORES),4)
# 1 for databases without a clock tree, whose clocks stay ideal in timing
CHECKS_IDEAL ?= 0

CHECKS_ENV = FLOW_HOME=$(FLOW_HOME) PSF_CHECKS_OUT=$(CHECKS_OUT) PSF_TILE_DIR=$(CHECKS_TILE) \
  PSF_TOP_DIR=$(CHECKS_TOP) PSF_CHECK_IDEAL=$(CHECKS_IDEAL)
STA = sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

OWN_CHECKS = checks-flat-timing checks-clock checks-slvt checks-rf-ports checks-floorplan checks-reset-crossing \
  checks-kept-registers
OWN_FAULTS = checks-flat-timing-fault checks-clock-fault checks-slvt-fault checks-rf-ports-fault \
  checks-floorplan-fault checks-reset-crossing-fault checks-kept-registers-fault

.PHONY: own-checks own-checks-faults own-checks-placed own-checks-faults-placed checks-estimate $(OWN_CHECKS) $(OWN_FAULTS)

# Every check runs, and the target fails at the end if any did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

own-checks-faults:
	@failed=""; \
	for fault in $(OWN_FAULTS); do $(CHECKS_MAKE) $$fault || failed="$$failed $$fault"; done; \
	if [ -n "$$failed" ]; then echo "FAULT CASES NOT CAUGHT:$$failed"; exit 1; fi; \
	echo "EVERY FAULT CASE CAUGHT"

# FLAT TIMING
# One session for each mode and corner, since with several corners loaded a generated clock's
# latency mixes them.
FLAT_RUNS = func-slow func-fast shift-slow shift-fast

checks-flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat_timing; failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; \
	  $(CHECKS_ENV) PSF_CHECK_MODE=$$mode PSF_CHECK_CORNER=$$corner $(STA) flow/checks/flat_timing.tcl \
	    > $(CHECKS_OUT)/flat_timing/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(FLAT|FINDING)" $(CHECKS_OUT)/flat_timing/$${mode}_$$corner.log || \
	    { tail -n 5 $(CHECKS_OUT)/flat_timing/$${mode}_$$corner.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] && echo "FLAT TIMING PASSED" || { echo "FLAT TIMING FAILED"; exit 1; }

# CLOCK INSERTION AND SKEW
CLOCK_CORNERS = slow fast typical

checks-clock:
	@mkdir -p $(CHECKS_OUT)/clock; failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(CHECKS_ENV) PSF_CHECK_CORNER=$$corner $(STA) flow/checks/clock_latency.tcl \
	    > $(CHECKS_OUT)/clock/$$corner.log 2>&1 || { tail -n 5 $(CHECKS_OUT)/clock/$$corner.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || { echo "CLOCK CHECK FAILED: no arrivals"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/checks/clock_report.py --arrivals $(CHECKS_OUT)/clock \
	  --def $(CHECKS_TOP)/layout/final.def --report $(CHECKS_OUT)/clock_report.txt

# SLVT SHARE
checks-slvt:
	$(PYTHON) flow/checks/slvt_share.py --tile $(CHECKS_TILE)/layout/final.v --top $(CHECKS_TOP)/layout/final.v

# REGISTER FILE PORTS
checks-rf-ports:
	@mkdir -p $(CHECKS_OUT)
	$(CHECKS_ENV) $(STA) flow/checks/rf_ports.tcl > $(CHECKS_OUT)/rf_ports.log 2>&1; status=$$?; \
	  grep -E "^(port|lane|retire|seed|FINDING|REGISTER)|Error" $(CHECKS_OUT)/rf_ports.log; exit $$status

# FLOOR PLAN
checks-floorplan:
	@mkdir -p $(CHECKS_OUT); failed=0; \
	for level in tile top; do \
	  odb=$$([ $$level = tile ] && echo $(CHECKS_TILE_ODB) || echo $(CHECKS_TOP_ODB)); \
	  PSF_CHECK_LEVEL=$$level PSF_CHECK_STAGE=$(CHECKS_STAGE) PSF_CHECK_ODB=$$odb \
	    $(OPENROAD) flow/check_floorplan.tcl > $(CHECKS_OUT)/floorplan_$$level.log 2>&1 || failed=1; \
	  grep -E "^(FINDING|$(CHECKS_STAGE) |FLOORPLAN)|Error" $(CHECKS_OUT)/floorplan_$$level.log; \
	done; \
	[ $$failed -eq 0 ]

# RESET CROSSING
# The synthesized netlist, ahead of scan insertion: a scan flop's SI input would put the previous
# flop of its chain into the D cone of every reset copy.
RESET_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

checks-reset-crossing:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/checks/reset_crossing.py $(RESET_NETLIST)

# KEPT REGISTERS
checks-kept-registers:
	$(PYTHON) flow/checks/kept_registers.py $(RESET_NETLIST)

# FAULT CASES
FAULTS = $(CHECKS_OUT)/faults

# Every tile net four times heavier, in every copy: the flat run must read the tile's
# parasitics into each copy and fail inside a tile.
checks-flat-timing-fault:
	@mkdir -p $(FAULTS)/flat_timing
	$(PYTHON) tests/cases/checks_spef_scale.py $(CHECKS_TILE)/parasitics/SS.spef $(FAULTS)/flat_timing/SS.spef \
	  --net . --res 4 --cap 4
	@if $(CHECKS_ENV) PSF_CHECKS_OUT=$(FAULTS) PSF_TILE_SPEF=$(FAULTS)/flat_timing/SS.spef PSF_CHECK_MODE=func \
	    PSF_CHECK_CORNER=slow $(STA) flow/checks/flat_timing.tcl > $(FAULTS)/flat_timing.log 2>&1; then \
	  echo "flat timing passed heavy tile parasitics"; exit 1; fi; \
	grep -E "^(FLAT|FINDING)" $(FAULTS)/flat_timing.log; \
	grep -q "^FINDING: func setup at slow: .* to u_tile_[0-9]*/" $(FAULTS)/flat_timing.log

# The clock nets of the SRAMs fifty times slower in the top's parasitics, at every corner: the
# SRAM clock pins then fall out of the skew limit.
checks-clock-fault:
	@mkdir -p $(FAULTS)/psf_top/parasitics $(FAULTS)/clock
	ln -sfn $(abspath $(CHECKS_TOP))/layout $(FAULTS)/psf_top/layout
	for corner in SS FF TT; do \
	  $(PYTHON) tests/cases/checks_spef_scale.py $(CHECKS_TOP)/parasitics/$$corner.spef \
	    $(FAULTS)/psf_top/parasitics/$$corner.spef --connection 'u_macro:clk$$' --res 50 --cap 50 || exit 1; \
	done
	@for corner in $(CLOCK_CORNERS); do \
	  $(CHECKS_ENV) PSF_CHECKS_OUT=$(FAULTS) PSF_TOP_DIR=$(FAULTS)/psf_top PSF_CHECK_CORNER=$$corner \
	    $(STA) flow/checks/clock_latency.tcl > $(FAULTS)/clock/$$corner.log 2>&1 || exit 1; \
	done
	@if FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/checks/clock_report.py --arrivals $(FAULTS)/clock \
	    --def $(CHECKS_TOP)/layout/final.def --report $(FAULTS)/clock_report.txt > $(FAULTS)/clock_report.log; then \
	  echo "the clock check passed slow SRAM clocks"; exit 1; fi; \
	cat $(FAULTS)/clock_report.log; \
	grep -q "^FINDING: core_clk skew" $(FAULTS)/clock_report.log

# A third of the tile's cells moved to SLVT
checks-slvt-fault:
	@mkdir -p $(FAULTS)
	$(PYTHON) tests/cases/checks_slvt_fault.py $(CHECKS_TILE)/layout/final.v $(FAULTS)/slvt_tile.v
	@if $(PYTHON) flow/checks/slvt_share.py --tile $(FAULTS)/slvt_tile.v --top $(CHECKS_TOP)/layout/final.v \
	    > $(FAULTS)/slvt.log; then echo "the SLVT check passed a third of SLVT"; exit 1; fi; \
	cat $(FAULTS)/slvt.log; \
	grep -q "^FINDING: psf_tile SLVT share" $(FAULTS)/slvt.log

# Lane 2's read capture registers renamed, as if synthesis had renamed them: the port must be
# reported without a path, not passed.
checks-rf-ports-fault:
	@mkdir -p $(FAULTS)/psf_tile/layout
	$(PYTHON) tests/cases/checks_rf_port_fault.py $(CHECKS_TILE)/layout/final.v $(FAULTS)/psf_tile/layout/final.v
	@if $(CHECKS_ENV) PSF_TILE_DIR=$(FAULTS)/psf_tile PSF_TILE_SPEF=$(CHECKS_TILE)/parasitics/SS.spef \
	    $(STA) flow/checks/rf_ports.tcl > $(FAULTS)/rf_ports.log 2>&1; then \
	  echo "the register file check passed a missing port"; exit 1; fi; \
	grep -E "^(lane|retire|seed|FINDING|REGISTER)" $(FAULTS)/rf_ports.log; \
	grep -q "^FINDING: no path found for lane read 2" $(FAULTS)/rf_ports.log

# The top with a wide channel west of tile 5, tile 9 unmirrored, chain 5 cut ahead of its
# tile and a die 10 um taller. Chain 3 carries twelve more buffers and must not be reported.
checks-floorplan-fault:
	@mkdir -p $(FAULTS)
	PSF_FAULT_IN=$(CHECKS_TOP_ODB) PSF_FAULT_OUT=$(FAULTS)/top_floorplan.odb \
	  $(OPENROAD) tests/cases/checks_floorplan_fault.tcl > $(FAULTS)/top_floorplan_fault.log 2>&1
	@if PSF_CHECK_LEVEL=top PSF_CHECK_STAGE=$(CHECKS_STAGE) PSF_CHECK_ODB=$(FAULTS)/top_floorplan.odb \
	    $(OPENROAD) flow/check_floorplan.tcl > $(FAULTS)/floorplan.log 2>&1; then \
	  echo "the floor-plan check passed a damaged top"; exit 1; fi; \
	grep -E "^(FINDING|FLOORPLAN)" $(FAULTS)/floorplan.log; \
	grep -q "^FINDING: channel west of u_tile_5 is" $(FAULTS)/floorplan.log && \
	  grep -q "^FINDING: u_tile_9 is R0, not MX" $(FAULTS)/floorplan.log && \
	  grep -q "^FINDING: chain 5 from scan_in\[5\] reaches no scan input" $(FAULTS)/floorplan.log && \
	  grep -q "^FINDING: outline aspect .* is not within 3.33 to 4.0" $(FAULTS)/floorplan.log && \
	  ! grep -q "^FINDING: chain 3 " $(FAULTS)/floorplan.log

# The cfg synchronizer's raw output on the enable of a column's clock gate and on the D input of
# another column's broadcast register, both of the core domain.
checks-reset-crossing-fault:
	@mkdir -p $(FAULTS)
	$(PYTHON) tests/cases/reset_crossing_fault.py $(RESET_NETLIST) $(FAULTS)/reset_crossing.v \
	  --gate u_column_3.u_column_gate --register u_column_5.bc_valid
	@if FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/checks/reset_crossing.py $(FAULTS)/reset_crossing.v \
	    > $(FAULTS)/reset_crossing.log; then echo "the reset crossing check passed a raw reset on a clock gate"; exit 1; fi; \
	grep -E "^(u_|ERROR|RESET)|u_column_(3|5)\." $(FAULTS)/reset_crossing.log; \
	grep -q "^FINDING: u_cfg_reset_sync reaches u_column_3.u_column_gate/ENA " $(FAULTS)/reset_crossing.log && \
	  grep -q "^FINDING: u_cfg_reset_sync reaches u_column_5.bc_valid[^ /]*/D " $(FAULTS)/reset_crossing.log

# The S7 valid copy and one port's window lane dropped, as a merge into their sources leaves them.
checks-kept-registers-fault:
	@mkdir -p $(FAULTS)
	$(PYTHON) tests/cases/kept_registers_fault.py $(RESET_NETLIST) $(FAULTS)/kept_registers.v \
	  --drop s7_valid --drop 'u_kernel_loader.g_port[2].window_lane[1]'
	@if $(PYTHON) flow/checks/kept_registers.py $(FAULTS)/kept_registers.v > $(FAULTS)/kept_registers.log; then \
	  echo "the kept register check passed a netlist without two copies"; exit 1; fi; \
	cat $(FAULTS)/kept_registers.log; \
	grep -q "^FINDING: S7 valid (CR-27): register s7_valid " $(FAULTS)/kept_registers.log && \
	  grep -q "^FINDING: window lane (CR-22): register u_kernel_loader.g_port\[2\].window_lane\[1\] " \
	  $(FAULTS)/kept_registers.log

# PLACED DATABASES
# Until the routed results exist, the checks run on netlists and estimated parasitics written
# from the placed databases, with ideal clocks for timing.
PLACED = $(CHECKS_OUT)/placed

checks-estimate:
	mkdir -p $(PLACED)
	for level in psf_tile psf_top; do \
	  odb=$$([ $$level = psf_tile ] && echo $(TILE_RESULTS) || echo $(TOP_RESULTS))/3_place.odb; \
	  FLOW_HOME=$(FLOW_HOME) PSF_CHECKS_OUT=$(CHECKS_OUT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    PSF_EXPORT_ODB=$$odb PSF_EXPORT_DIR=$(PLACED)/$$level \
	    $(OPENROAD) flow/checks/export_layout.tcl > $(PLACED)/$$level.log 2>&1 || exit 1; \
	done

PLACED_SETTINGS = CHECKS_OUT=$(PLACED) CHECKS_TILE=$(PLACED)/psf_tile CHECKS_TOP=$(PLACED)/psf_top \
  CHECKS_TILE_ODB=$(TILE_RESULTS)/3_place.odb CHECKS_TOP_ODB=$(TOP_RESULTS)/3_place.odb CHECKS_STAGE=placed \
  CHECKS_IDEAL=1

own-checks-placed: checks-estimate
	$(CHECKS_MAKE) own-checks $(PLACED_SETTINGS)

own-checks-faults-placed: checks-estimate
	$(CHECKS_MAKE) own-checks-faults $(PLACED_SETTINGS)
