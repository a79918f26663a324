export DESIGN_NAME = psf_top
PSF_HARDENED = psf_tile
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# The kernel window's state register keeps the RTL's encoding, so that sign-off can match
# every register of the netlist to the RTL (top-18: 107 registers unmatched after synthesis
# re-encoded that state machine).
export SYNTH_ARGS = -noabc -nofsm

export SDC_FILE = $(PSF_CONSTRAINTS)/psf_top.flow.sdc
export PSF_SDC_FUNC = $(PSF_CONSTRAINTS)/psf_top.func.sdc

# MACROS
# The tile is a hardened block, read from its own run's views. The SRAMs have a typical view
# only, which serves both corners.
export PSF_TILE_VIEWS ?= $(PSF_ROOT)/build/psf_tile/views
export PSF_MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x256.lib
# The SRAM abstracts are copies written by flow/mend_sram_lef.py under build/lef, with a free
# band along the pin edge, because the rotated macros' pins have no legal access otherwise
# (runs/top_clock_tree.rst). The tile's abstract is a copy without its M5 blockage, written
# by flow/mend_tile_lef.py, and flow/top_macros.tcl blocks M5 over the tiles in its place
# (runs/top_routing.rst).
export ADDITIONAL_LEFS = $(PSF_ROOT)/build/lef/fakeram_256x128.lef $(PSF_ROOT)/build/lef/fakeram7_256x256.lef \
  $(PSF_ROOT)/build/lef/psf_tile.lef
export ADDITIONAL_LIBS = $(PSF_MACRO_LIBS) $(PSF_TILE_VIEWS)/psf_tile_slow.lib

# CLOCK GATES WITH A TIED ENABLE
# OpenSTA passes no rising edge through a clock gate whose enable is held high. Generated
# clocks on such gates lost the latency ahead of the gate once the tree was built, and hold
# repair then chased false misses of 600 ps inside the cfg domain (run top-12). The top's
# layout stages read copies of the sequential libraries without that arc condition, written by
# flow/mend_liberty.py under build/liberty.
PSF_MENDED_LIBS = $(PSF_ROOT)/build/liberty
psf_mended = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(PSF_MENDED_LIBS)/$(notdir $(lib)),$(lib)))
export SLOW_LIB_FILES = $(call psf_mended,$(WC_NLDM_LIB_FILES)) $(PSF_MACRO_LIBS) $(PSF_TILE_VIEWS)/psf_tile_slow.lib
export FAST_LIB_FILES = $(call psf_mended,$(BC_NLDM_LIB_FILES)) $(PSF_MACRO_LIBS) $(PSF_TILE_VIEWS)/psf_tile_fast.lib
export TYP_LIB_FILES = $(call psf_mended,$(TC_NLDM_LIB_FILES)) $(PSF_MACRO_LIBS) $(PSF_TILE_VIEWS)/psf_tile_typ.lib

# SYNTHESIS
export SYNTH_BLACKBOXES = psf_clock_gate

# FLOOR PLAN
# Two rows of eight tiles with plain channels between them, and the spine between the rows.
export PSF_CHANNEL = 10.0
# The tiles stand on a pitch that is a multiple of the site (0.054 um) and of the M5 to M7
# track pitches (0.048 and 0.064 um), so that every tile's M5 tracks line up with the top's.
# On a pitch of 77.976 um the odd columns' tracks lay 24 nm beside the top's, and top wires
# that shared an edge with tile wires there gave LVS shorts and bent M5 (top-20).
export PSF_COLUMN_PITCH = 77.76
# A 45 um spine gives the outline an aspect of 3.33. It overflowed in top-15 while the global
# router still counted the tile abstract's M5 blockage against M6 (runs/top_routing.rst).
export PSF_SPINE = 45.0
export PSF_MARGIN = 2.16
# Half a micron more in each direction leaves room for the snapping of the core to rows and sites.
PSF_DIE_WIDTH = $(shell $(PSF_PYTHON) -c 'print(round(8 * $(PSF_TILE_SIDE) + 7 * $(PSF_CHANNEL) + 2 * $(PSF_MARGIN) + 0.5, 3))')
PSF_DIE_HEIGHT = $(shell $(PSF_PYTHON) -c 'print(round(2 * $(PSF_TILE_SIDE) + $(PSF_SPINE) + 2 * $(PSF_MARGIN) + 0.5, 3))')
export DIE_AREA = 0 0 $(PSF_DIE_WIDTH) $(PSF_DIE_HEIGHT)
export CORE_AREA = $(PSF_MARGIN) $(PSF_MARGIN) $(shell $(PSF_PYTHON) -c 'print(round($(PSF_DIE_WIDTH) - $(PSF_MARGIN), 3), round($(PSF_DIE_HEIGHT) - $(PSF_MARGIN), 3))')
export MACRO_PLACEMENT_TCL = $(PSF_FLOW)/top_macros.tcl
export FOOTPRINT_TCL = $(PSF_FLOW)/top_pins.tcl
export PDN_TCL = $(PSF_FLOW)/top_pdn.tcl
export POST_PDN_TCL = $(PSF_FLOW)/channel_straps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PSF_FLOW)/top_fastroute.tcl
# Row cuts beside the macros stay on the site grid (0.054 um) and the row grid (0.27 um), which
# the detailed placement optimizer needs.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PSF_FLOW)/scan_replace.tcl

# PLACEMENT
# With routability-driven placement the spine's congestion estimate reverted the placer to a
# snapshot, after which it diverged (runs/top_place_divergence.rst).
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# The detailed placement optimizer reads the rows cut around the tiles as off the site grid
# and stops (runs/top_place_divergence.rst). Legalisation alone is clean.
export ENABLE_DPO = 0
export POST_RESIZE_TCL = $(PSF_FLOW)/place_repair.tcl
export PRE_GLOBAL_PLACE_TCL = $(PSF_FLOW)/top_anchor.tcl
export POST_GLOBAL_PLACE_TCL = $(PSF_FLOW)/top_scan_stitch.tcl
# Global placement leaves some 2,800 cells over the tiles and SRAMs. Legalisation searched
# 27 um around each and found no site for one kernel word register 26.5 um inside tile 9
# (top-24, first attempt); within 60 um the furthest move is 38.6 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# REPAIR MARGINS
# Slew and capacitance are repaired with a margin, because the routed wires of long nets came
# out above the placement estimate (top-20: 426 pins over the slew limit at sign-off).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# The tree stage builds and balances the tree and repairs slew. Timing repair runs after it,
# one corner a session (Makefile, flow/corner_repair.tcl).
export POST_CTS_TCL = $(PSF_FLOW)/top_cts_repair.tcl

# ROUTING
include $(PSF_FLOW)/top_route.mk
