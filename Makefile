NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=base

# DONT-USE LISTS
# The platform's list is replaced on the command line. Synthesis must not pick DFFHQx4,
# which has no scan twin, nor scan flops and clock gates of its own. After synthesis the
# resizer may size the scan flops and gates like any other cell.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE = $(PLATFORM_DONT_USE) SDF* ICG* DFFHQx4*
PLACE_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4* DFFHQN* DFFLQ*

TILE_WORK ?= $(BUILD)/psf_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/psf_tile/base
TILE_LOGS = $(TILE_WORK)/logs/asap7/psf_tile/base
TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/psf_tile.mk WORK_HOME=$(TILE_WORK) $(TILE_ARGS)

TOP_WORK ?= $(BUILD)/psf_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/psf_top/base
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/psf_top.mk WORK_HOME=$(TOP_WORK) \
  PSF_TILE_VIEWS=$(TILE_WORK)/views $(TOP_ARGS)

.PHONY: all tile-synth tile-floorplan tile-place tile-views tile-size top-synth top-floorplan top-place \
  ci ci-place tile-early top-early pictures clean-tile clean-top

all: tile-views top-place

# STAGE INVALIDATION
# ORFS tracks its own inputs only. A change to one of our hooks or constraint files removes the
# databases from the first stage that reads it, so the next run restarts there.
$(TILE_WORK)/synth.stamp: flow/synth.tcl flow/psf_cells_map.v
	rm -f $(TILE_RESULTS)/1_* $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	mkdir -p $(@D) && touch $@

$(TILE_WORK)/constraints.stamp: $(wildcard constraints/psf_tile.*.sdc)
	rm -f $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	if [ -f $(TILE_RESULTS)/1_2_yosys.sdc ]; then cp constraints/psf_tile.flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc; fi
	mkdir -p $(@D) && touch $@

$(TILE_WORK)/floorplan.stamp: flow/common.mk flow/psf_tile.mk flow/tile_pins.tcl flow/tile_pdn.tcl flow/scan_replace.tcl
	rm -f $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	mkdir -p $(@D) && touch $@

$(TILE_WORK)/place.stamp: flow/scan_stitch.tcl flow/place_repair.tcl
	rm -f $(TILE_RESULTS)/3_3_* $(TILE_RESULTS)/3_4_* $(TILE_RESULTS)/3_5_* $(TILE_RESULTS)/3_place.*
	mkdir -p $(@D) && touch $@

$(TOP_WORK)/synth.stamp: flow/synth.tcl flow/psf_cells_map.v
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	mkdir -p $(@D) && touch $@

$(TOP_WORK)/constraints.stamp: $(wildcard constraints/psf_top.*.sdc) flow/tied_gate_clocks.tcl
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	if [ -f $(TOP_RESULTS)/1_2_yosys.sdc ]; then cp constraints/psf_top.flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc; fi
	mkdir -p $(@D) && touch $@

$(TOP_WORK)/floorplan.stamp: flow/common.mk flow/psf_top.mk flow/top_macros.tcl flow/top_pins.tcl flow/top_pdn.tcl flow/scan_replace.tcl
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	mkdir -p $(@D) && touch $@

$(TOP_WORK)/place.stamp: flow/place_repair.tcl flow/scan_stitch.tcl flow/top_anchor.tcl
	rm -f $(TOP_RESULTS)/3_3_* $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.*
	mkdir -p $(@D) && touch $@

TILE_STAMPS = $(TILE_WORK)/synth.stamp $(TILE_WORK)/constraints.stamp $(TILE_WORK)/floorplan.stamp $(TILE_WORK)/place.stamp
TOP_STAMPS = $(TOP_WORK)/synth.stamp $(TOP_WORK)/constraints.stamp $(TOP_WORK)/floorplan.stamp $(TOP_WORK)/place.stamp

# TILE
tile-synth: $(TILE_STAMPS)
	$(TILE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

tile-floorplan: tile-synth
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" floorplan

tile-place: tile-floorplan
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" place
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# The top reads the placed tile through these views until the tile is routed.
tile-views: tile-place
	$(MAKE) $(TILE_WORK)/views/psf_tile.lef

$(TILE_WORK)/views/psf_tile.lef: $(TILE_RESULTS)/3_place.odb
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=slow PSF_VIEWS=$(TILE_WORK)/views \
	  run RUN_SCRIPT=$(CURDIR)/flow/tile_views.tcl RUN_LOG_NAME_STEM=3_views_slow
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=fast PSF_VIEWS=$(TILE_WORK)/views \
	  run RUN_SCRIPT=$(CURDIR)/flow/tile_views.tcl RUN_LOG_NAME_STEM=3_views_fast
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=typ PSF_VIEWS=$(TILE_WORK)/views \
	  run RUN_SCRIPT=$(CURDIR)/flow/tile_views.tcl RUN_LOG_NAME_STEM=3_views_typ

# Synthesis alone for each allowed register-file depth, with N set from the flow. The counts
# go to runs/tile_size.rst.
SIZE_DEPTHS = 24 32 40 48
tile-size: $(foreach depth,$(SIZE_DEPTHS),tile-size-$(depth))

tile-size-%: $(TILE_WORK)/synth.stamp
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/psf_tile.mk WORK_HOME=$(BUILD)/psf_tile_size/n$* $(TILE_ARGS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_TOP_PARAMS="N $*" \
	  $(BUILD)/psf_tile_size/n$*/results/asap7/psf_tile/base/1_2_yosys.v
	python3 flow/synth_count.py N=$* $(BUILD)/psf_tile_size/n$*/reports/asap7/psf_tile/base/synth_stat.txt

# TOP
top-synth: $(TILE_WORK)/views/psf_tile.lef $(TOP_STAMPS)
	$(TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

top-floorplan: top-synth
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" floorplan

top-place: top-floorplan
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" place
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# CI
# The tile through placement, then one session for each of its constraint files. A session
# fails on an unconstrained endpoint, an illegal macro or an open supply pin, and a name that
# a constraint file does not find shows as an STA warning in that session's log. The supply
# check needs cells on their rows, so the run goes on from global placement through
# legalisation.
CHECK_MODES = flow func shift

ci-place: tile-floorplan
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" place
	for mode in $(CHECK_MODES); do \
	  $(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$mode PSF_CHECK_ODB=3_place.odb \
	    PSF_CHECK_SDC=$(CURDIR)/constraints/psf_tile.$$mode.sdc; \
	  grep -q "^CHECK PASSED" $(TILE_LOGS)/3_check_$$mode.log || exit 1; \
	  ! grep -E "^\[WARNING STA-[0-9]+\] .*'[^']*'.*not found" $(TILE_LOGS)/3_check_$$mode.log || exit 1; \
	done

# The landing checks that .ci/run calls.
ci:
	bash tests/ci.sh

# SIGN-OFF EARLY CHECKS
tile-early: tile-place
	signoff run signoff/psf_tile.toml --early $(TILE_RESULTS)/3_place.odb

top-early: top-place
	signoff run signoff/psf_top.toml --early $(TOP_RESULTS)/3_place.odb

# PICTURES
# Placed layout of each level for the run records, small enough to keep with them.
pictures:
	QT_QPA_PLATFORM=offscreen PSF_IMAGE_ODB=$(TILE_RESULTS)/3_place.odb PSF_IMAGE_PNG=runs/psf_tile_placed.png \
	  PSF_IMAGE_WIDTH=420 openroad -no_init -threads $(NUM_CORES) -exit flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PSF_IMAGE_ODB=$(TOP_RESULTS)/3_place.odb PSF_IMAGE_PNG=runs/psf_top_placed.png \
	  PSF_IMAGE_WIDTH=1000 openroad -no_init -threads $(NUM_CORES) -exit flow/layout_image.tcl

clean-tile:
	rm -rf $(TILE_WORK)

clean-top:
	rm -rf $(TOP_WORK)
