PSF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PSF_ROOT
export PSF_FLOW = $(PSF_ROOT)/flow
export PSF_CONSTRAINTS = $(PSF_ROOT)/constraints

export PLATFORM = asap7
PSF_PYTHON = $(or $(PYTHON_EXE),python3)

# RTL FROM THE DESIGN DESCRIPTION
# A hardened block is read from its Liberty view, so its own RTL file stays out of synthesis.
PSF_DESIGN_JSON = $(PSF_ROOT)/designs/$(DESIGN_NAME).json
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell $(PSF_PYTHON) $(PSF_FLOW)/design_files.py $(PSF_DESIGN_JSON) --hardened $(PSF_HARDENED))
endif

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PSF_FLOW)/synth.tcl
export SYNTH_BLACKBOXES = psf_clock_gate
export PSF_CELL_MAP = $(PSF_FLOW)/psf_cells_map.v
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Synthesis maps to LVT alone. The resizer may later pick SLVT on critical paths, which keeps
# SLVT well under the 25% cap of the specification.
export PSF_SYNTH_DONT_USE = *_ASAP7_75t_SL *_ASAP7_75t_R *_ASAP7_75t_SRAM

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves the tile's view for power and sign-off, not the flow.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOOR PLAN
# The tile side gives 52% utilization to the routed tile. The clock tree, hold repair and
# routing repair took the tile of run tile-9 from 2,010 to 2,260 um2 of cells and taps, which
# needs a core of 4,345 um2, 65.9 um on a side, plus 1.08 um on each side.
export PSF_TILE_SIDE ?= 68.0
export TIE_SEPARATION = 2

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

include $(PSF_FLOW)/layout.mk
