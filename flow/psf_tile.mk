export DESIGN_NAME = psf_tile
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export SDC_FILE = $(PSF_CONSTRAINTS)/psf_tile.flow.sdc
export PSF_SDC_FUNC = $(PSF_CONSTRAINTS)/psf_tile.func.sdc

# FLOOR PLAN
export DIE_AREA = 0 0 $(PSF_TILE_SIDE) $(PSF_TILE_SIDE)
export CORE_AREA = $(shell $(PSF_PYTHON) -c 'side = $(PSF_TILE_SIDE); print(1.08, 1.08, round(side - 1.08, 3), round(side - 1.08, 3))')
export FOOTPRINT_TCL = $(PSF_FLOW)/tile_pins.tcl
export PDN_TCL = $(PSF_FLOW)/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(PSF_FLOW)/scan_replace.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Routed hold slack came out 5 ps under the flow's margin in run tile-9, and the top's flat
# timing reads hold inside a tile some 5 ps worse again, so the tile keeps a wider margin.
export HOLD_SLACK_MARGIN = 15
export POST_RESIZE_TCL = $(PSF_FLOW)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(PSF_FLOW)/scan_stitch.tcl
