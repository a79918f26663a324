# Threads are pinned for each level, because the router's result depends on their count.
NUM_CORES ?= 8
TOP_CORES ?= 12
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
PYTHON ?= $(or $(PYTHON_EXE),python3)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_VARIANT=base

include flow/dont_use.mk

TILE_WORK ?= $(BUILD)/psf_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/psf_tile/base
TILE_LOGS = $(TILE_WORK)/logs/asap7/psf_tile/base
TILE_VIEWS = $(TILE_WORK)/views
TILE = $(ORFS) NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(CURDIR)/flow/psf_tile.mk WORK_HOME=$(TILE_WORK) $(TILE_ARGS)

TOP_WORK ?= $(BUILD)/psf_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/psf_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/psf_top/base
TOP = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/psf_top.mk WORK_HOME=$(TOP_WORK) \
  PSF_TILE_VIEWS=$(TILE_VIEWS) $(TOP_ARGS)

.PHONY: all signoff handoff handoff-check handoff-check-fault pin-map tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final \
  tile-views tile-size top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final \
  ci ci-place ci-tile-views ci-top-synth tile-early top-early pictures clean-tile clean-top inputs

all: top-final

# STAGE KEYS
# A stage is redone when the content of its inputs changes, not their dates. Each stage's key
# hashes its own input files and the key of the stage before it. A new key clears that stage's
# results and all later ones (flow/stage_key.sh). The flow's own date checks are neutralized
# by dating every input file of ours to one fixed time before each run.
chain = $(shell { echo $(1); cat /dev/null $(sort $(2)); } | sha1sum | cut -c1-16)
OLD_DATE = @946684800

TILE_RTL := $(shell $(PYTHON) flow/design_files.py designs/psf_tile.json)
TOP_RTL := $(shell $(PYTHON) flow/design_files.py designs/psf_top.json)
COMMON_FLOW = flow/common.mk flow/dont_use.mk flow/synth.tcl flow/psf_cells_map.v flow/design_files.py

TILE_KEY_synth := $(call chain,tile,$(TILE_RTL) $(COMMON_FLOW) flow/psf_tile.mk designs/psf_tile.json)
TILE_KEY_constraints := $(call chain,$(TILE_KEY_synth),$(wildcard constraints/psf_tile.*.sdc))
TILE_KEY_floorplan := $(call chain,$(TILE_KEY_constraints),flow/tile_pins.tcl flow/tile_pdn.tcl flow/scan_replace.tcl)
TILE_KEY_place := $(call chain,$(TILE_KEY_floorplan),flow/scan_stitch.tcl flow/place_repair.tcl)
TILE_KEY_cts := $(call chain,$(TILE_KEY_place),flow/layout.mk flow/tile_clock.tcl flow/cts_repair.tcl)
TILE_KEY_grt := $(call chain,$(TILE_KEY_cts),)
TILE_KEY_route := $(call chain,$(TILE_KEY_grt),flow/route_markers.tcl flow/route_stage_markers.tcl)
TILE_KEY_finish := $(call chain,$(TILE_KEY_route),flow/final_prepare.tcl flow/power_vias.tcl)
TILE_KEY_views := $(call chain,$(TILE_KEY_finish),flow/level_views.tcl)

# The top reads the tile through its views and its GDS, so their content joins the top's keys
# at the first stage that reads them. Synthesis writes the abstracts into the top's first
# database, so the views join its key.
TILE_VIEW_FILES = $(wildcard $(TILE_VIEWS)/psf_tile.lef $(TILE_VIEWS)/psf_tile_*.lib)
TOP_KEY_synth := $(call chain,top,$(TOP_RTL) $(COMMON_FLOW) flow/psf_top.mk flow/mend_liberty.py flow/mend_sram_lef.py \
  flow/mend_tile_lef.py designs/psf_top.json $(TILE_VIEW_FILES))
TOP_KEY_constraints := $(call chain,$(TOP_KEY_synth),$(wildcard constraints/psf_top.*.sdc) flow/tied_gate_clocks.tcl)
TOP_KEY_floorplan := $(call chain,$(TOP_KEY_constraints),flow/top_macros.tcl flow/top_pins.tcl flow/top_fastroute.tcl \
  flow/top_pdn.tcl flow/channel_straps.tcl flow/supply_pads.tcl flow/scan_replace.tcl)
TOP_KEY_place := $(call chain,$(TOP_KEY_floorplan),flow/scan_stitch.tcl flow/top_scan_stitch.tcl flow/place_repair.tcl \
  flow/top_anchor.tcl)
TOP_KEY_cts := $(call chain,$(TOP_KEY_place),flow/layout.mk flow/top_clock.tcl flow/top_clock_after.tcl \
  flow/top_cts_repair.tcl flow/corner_repair.tcl)
TOP_KEY_grt := $(call chain,$(TOP_KEY_cts),flow/top_route.mk flow/top_global_route.tcl flow/top_grt_repair.tcl \
  flow/top_grt_hold.tcl flow/spine_buffers.tcl flow/trunk_guides.tcl)
TOP_KEY_route := $(call chain,$(TOP_KEY_grt),flow/top_route_markers.tcl flow/marker_mend.tcl)
TOP_KEY_eco := $(call chain,$(TOP_KEY_route),flow/eco_spef.tcl flow/eco_repair.tcl flow/eco_route.tcl \
  flow/clock_wires.tcl)
TOP_KEY_finish := $(call chain,$(TOP_KEY_eco),$(wildcard $(TILE_RESULTS)/6_final.gds) flow/final_prepare.tcl \
  flow/power_vias.tcl)

STAGES = synth constraints floorplan place cts grt route finish

$(TILE_WORK)/keys/%:
	flow/stage_key.sh $(TILE_RESULTS) $(TILE_WORK)/keys $(firstword $(subst -, ,$*)) \
	  $(lastword $(subst -, ,$*)) $(CURDIR)/constraints/psf_tile.flow.sdc

$(TOP_WORK)/keys/%:
	flow/stage_key.sh $(TOP_RESULTS) $(TOP_WORK)/keys $(firstword $(subst -, ,$*)) \
	  $(lastword $(subst -, ,$*)) $(CURDIR)/constraints/psf_top.flow.sdc

TILE_KEYS = $(foreach stage,$(STAGES),$(TILE_WORK)/keys/$(stage)-$(TILE_KEY_$(stage)))
TOP_KEYS = $(foreach stage,$(STAGES),$(TOP_WORK)/keys/$(stage)-$(TOP_KEY_$(stage)))

# Keys are checked in stage order, so an earlier stage's clearing comes first.
tile-keys: inputs
	$(foreach key,$(TILE_KEYS),$(MAKE) --no-print-directory $(key) &&) true

top-keys: inputs
	$(PYTHON) flow/mend_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(BUILD)/liberty
	$(PYTHON) flow/mend_sram_lef.py $(FLOW_HOME)/platforms/asap7/lef $(BUILD)/lef
	$(PYTHON) flow/mend_tile_lef.py $(TILE_VIEWS)/psf_tile.lef $(BUILD)/lef/psf_tile.lef
	$(foreach key,$(TOP_KEYS),$(MAKE) --no-print-directory $(key) &&) true

inputs:
	find rtl flow constraints designs -type f -exec touch -d $(OLD_DATE) {} +
	if [ -d $(TILE_VIEWS) ]; then touch -d $(OLD_DATE) $(TILE_VIEWS)/*; fi
	if [ -f $(TILE_RESULTS)/6_final.gds ]; then touch -d $(OLD_DATE) $(TILE_RESULTS)/6_final.gds; fi

# TILE
tile-synth: tile-keys
	$(TILE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

tile-floorplan: tile-synth
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" floorplan

tile-place: tile-floorplan
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" place
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

tile-cts: tile-place
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" cts

tile-grt: tile-cts
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" grt

# A marker that detailed routing leaves stops the stage (flow/route_markers.tcl).
tile-route: tile-grt
	$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_stage_markers.tcl route

# The flow's own rule writes the merged GDS again on every call, with a new time stamp in it,
# which changed the content that the top's finish key and the level check read. Finish runs
# only when its key has cleared the results.
tile-final: tile-route
	if [ ! -f $(TILE_RESULTS)/6_final.gds ]; then \
	  $(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" finish && test -f $(TILE_RESULTS)/6_final.gds; fi

# Views of the routed tile for the top, one corner to a session, because with several corners
# loaded the fast view takes the slow clock-to-output.
VIEW_CORNERS = slow fast typ

tile-views: tile-final
	if [ ! -f $(TILE_WORK)/keys/views-$(TILE_KEY_views) ]; then \
	  rm -rf $(TILE_VIEWS) $(TILE_WORK)/keys/views-* && \
	  $(foreach corner,$(VIEW_CORNERS),$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=$(corner) \
	    PSF_VIEWS=$(TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/level_views.tcl RUN_LOG_NAME_STEM=6_views_$(corner) &&) \
	  touch $(TILE_WORK)/keys/views-$(TILE_KEY_views); fi

# Synthesis alone for each allowed register-file depth, with N set from the flow. The counts
# go to runs/tile_size.rst.
SIZE_DEPTHS = 24 32 40 48
tile-size: $(foreach depth,$(SIZE_DEPTHS),tile-size-$(depth))

tile-size-%: inputs
	$(ORFS) NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(CURDIR)/flow/psf_tile.mk WORK_HOME=$(BUILD)/psf_tile_size/n$* $(TILE_ARGS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_TOP_PARAMS="N $*" \
	  $(BUILD)/psf_tile_size/n$*/results/asap7/psf_tile/base/1_2_yosys.v
	python3 flow/synth_count.py N=$* $(BUILD)/psf_tile_size/n$*/reports/asap7/psf_tile/base/synth_stat.txt

# TOP
# Each top stage first brings the tile's views up to date, in a make of its own, so that the
# top's keys are taken over the views that the stage will read.
TOP_STAGES = synth floorplan place cts grt route eco final

$(foreach stage,$(TOP_STAGES),top-$(stage)): top-%:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-stage-$*

top-stage-synth: top-keys
	$(TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

top-stage-floorplan: top-stage-synth
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" floorplan

top-stage-place: top-stage-floorplan
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" place
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# Setup and hold repair after the tree, one corner a session: the slow corner's repairs
# first, then the fast corner's hold repair on its result. The repaired database takes the
# place of the tree stage's.
top-stage-cts: top-stage-place
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" cts
	if [ ! -f $(TOP_RESULTS)/4_3_repair_fast.odb ]; then \
	  $(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=slow PSF_REPAIR_INPUT=4_1_cts.odb \
	    PSF_REPAIR_OUTPUT=4_2_repair_slow.odb run RUN_SCRIPT=$(CURDIR)/flow/corner_repair.tcl \
	    RUN_LOG_NAME_STEM=4_2_repair_slow && test -f $(TOP_RESULTS)/4_2_repair_slow.odb && \
	  $(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=fast PSF_REPAIR_INPUT=4_2_repair_slow.odb \
	    PSF_REPAIR_OUTPUT=4_3_repair_fast.odb run RUN_SCRIPT=$(CURDIR)/flow/corner_repair.tcl \
	    RUN_LOG_NAME_STEM=4_3_repair_fast && test -f $(TOP_RESULTS)/4_3_repair_fast.odb && \
	  cp $(TOP_RESULTS)/4_3_repair_fast.odb $(TOP_RESULTS)/4_cts.odb; fi

# Global routing repairs slew, setup and hold on its own wires at the slow corner
# (flow/top_grt_repair.tcl), then hold at the fast corner in a session of its own
# (flow/top_grt_hold.tcl), whose result takes the place of the stage's.
top-stage-grt: top-stage-cts
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=slow grt
	if [ ! -f $(TOP_RESULTS)/5_1_grt_fast.odb ]; then \
	  $(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/top_grt_hold.tcl \
	    RUN_LOG_NAME_STEM=5_1_grt_hold_fast && test -f $(TOP_RESULTS)/5_1_grt_fast.odb && \
	  cp $(TOP_RESULTS)/5_1_grt_fast.odb $(TOP_RESULTS)/5_1_grt.odb; fi

# The top's route stage mends the markers that name a clock net, and keeps those on signal
# nets alone for the ECO stage's routing (flow/top_route_markers.tcl).
top-stage-route: top-stage-grt
	$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/top_route_markers.tcl route

# TIMING ECO
# Timing is repaired on the routed database, one corner a session, and each session reads
# parasitics extracted in a session of its own: slew, setup and hold at the slow corner, then
# hold at the fast one. The repairs leave every cell on a clock net as it is. One routing
# session then routes every signal net again, globally and in detail, as the route stage does,
# while the clock nets keep their wires. A marker left after that routing stops the stage.
# The stage starts from 5_3_fillcell.odb, which keeps the route as the router left it, and
# writes its result over 5_route.odb, which finish reads. Since its result takes the route's
# name, the stage records its key only once it has run, as the views do.
eco_run = $(1) $(4) run RUN_SCRIPT=$(CURDIR)/flow/eco_$(2).tcl RUN_LOG_NAME_STEM=5_4_eco_$(3)

# $(1) is the level's flow command, $(2) its results folder and $(3) the stage's key file.
eco_stage = if [ ! -f $(3) ]; then \
  rm -f $(2)/5_4_* $(dir $(3))eco-* && \
  $(call eco_run,$(1),spef,spef_route,CORNERS=slow PSF_ECO_INPUT=5_3_fillcell.odb) && \
  $(call eco_run,$(1),repair,slow,CORNERS=slow PSF_ECO_INPUT=5_3_fillcell.odb PSF_ECO_OUTPUT=5_4_eco_slow.odb) && \
  $(call eco_run,$(1),spef,spef_slow,CORNERS=fast PSF_ECO_INPUT=5_4_eco_slow.odb) && \
  $(call eco_run,$(1),repair,fast,CORNERS=fast PSF_ECO_SETUP=0 PSF_ECO_INPUT=5_4_eco_slow.odb \
    PSF_ECO_OUTPUT=5_4_eco_fast.odb) && \
  $(call eco_run,$(1),route,route,CORNERS=slow PSF_ECO_INPUT=5_4_eco_fast.odb PSF_ECO_OUTPUT=5_4_eco.odb) && \
  $(foreach corner,slow fast,$(call eco_run,$(1),spef,spef_$(corner)_after,CORNERS=$(corner) PSF_ECO_INPUT=5_4_eco.odb) &&) \
  cp $(2)/5_4_eco.odb $(2)/5_route.odb && \
  touch $(3); fi

top-stage-eco: top-stage-route
	$(call eco_stage,$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)",$(TOP_RESULTS),$(TOP_WORK)/keys/eco-$(TOP_KEY_eco))

top-stage-final: top-stage-eco
	if [ ! -f $(TOP_RESULTS)/6_final.gds ]; then \
	  $(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" ADDITIONAL_GDS=$(TILE_RESULTS)/6_final.gds finish && \
	  test -f $(TOP_RESULTS)/6_final.gds; fi

# HAND-OFF VIEWS
# GDS, abstract, Liberty for each corner, netlist, parasitics and the constraints of each mode,
# for each level, in build/handoff. The top's Liberty is written like the tile's, one corner a
# session.
HANDOFF = $(BUILD)/handoff
TOP_VIEWS = $(TOP_WORK)/views

handoff: top-final
	rm -rf $(TOP_VIEWS)
	$(foreach corner,$(VIEW_CORNERS),$(TOP) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=$(corner) \
	  PSF_VIEWS=$(TOP_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/level_views.tcl RUN_LOG_NAME_STEM=6_views_$(corner) &&) true
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/psf_tile $(HANDOFF)/psf_top
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/* \
	  constraints/psf_tile.*.sdc $(HANDOFF)/psf_tile/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/* \
	  constraints/psf_top.*.sdc $(HANDOFF)/psf_top/
	ls -l $(HANDOFF)/*
	$(MAKE) --no-print-directory handoff-check

# The views of each level must agree on the cell, its pins and its outline. The kit's extraction
# rules hold one process corner, so one SPEF a level serves the slow, typical and fast views.
handoff-check:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/check_handoff.py $(HANDOFF)

# The tile's scan_out dropped from its LEF and its height changed, its typical Liberty cell
# renamed, its shift SDC removed and the label of adv moved off its pin. The top's SDCs name a
# port core_clock and its fast Liberty is cut in half.
HANDOFF_FAULT = $(BUILD)/handoff_fault

handoff-check-fault:
	rm -rf $(HANDOFF_FAULT)
	$(PYTHON) tests/cases/handoff_fault.py $(HANDOFF) $(HANDOFF_FAULT)
	@if FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/check_handoff.py $(HANDOFF_FAULT) > $(HANDOFF_FAULT)/check.log; then \
	  echo "the hand-off check passed damaged views"; exit 1; fi; \
	grep -E "^(FINDING|HANDOFF CHECK)" $(HANDOFF_FAULT)/check.log; \
	grep -q "^FINDING: psf_tile: pin scan_out of netlist is missing from psf_tile.lef" $(HANDOFF_FAULT)/check.log && \
	  grep -q "^FINDING: psf_tile: pin scan_out of 6_final.gds labels is missing from psf_tile.lef" $(HANDOFF_FAULT)/check.log && \
	  grep -q "^FINDING: psf_tile: LEF SIZE 68 x 70 um at (0, 0) differs from the GDS outline 68 x 68 um" $(HANDOFF_FAULT)/check.log && \
	  grep -q "^FINDING: psf_tile: psf_tile_typ.lib defines cell psf_tile_old, not psf_tile" $(HANDOFF_FAULT)/check.log && \
	  grep -q "^FINDING: psf_tile: psf_tile.shift.sdc is missing" $(HANDOFF_FAULT)/check.log && \
	  grep -q "^FINDING: psf_tile: label adv on M5 at .* lies on no M5 shape of the LEF pin" $(HANDOFF_FAULT)/check.log && \
	  grep -q "^FINDING: psf_top: psf_top.func.sdc names port core_clock" $(HANDOFF_FAULT)/check.log && \
	  grep -q "^FINDING: psf_top: psf_top_fast.lib: braces do not balance" $(HANDOFF_FAULT)/check.log && \
	  ! grep -q "^FINDING: psf_top: pin " $(HANDOFF_FAULT)/check.log

# PIN MAP
# The integration notes include the top's pins by edge, written from the DEF of a routed run.
# PIN_MAP_RUN names that run in the table.
PIN_MAP_DEF ?= $(TOP_RESULTS)/6_final.def

pin-map:
	@[ -n "$(PIN_MAP_RUN)" ] || { echo "PIN_MAP_RUN must name the run of $(PIN_MAP_DEF)"; exit 1; }
	$(PYTHON) flow/pin_map.py $(PIN_MAP_DEF) --run $(PIN_MAP_RUN) > doc/integration_pins.inc

# SIGN-OFF
# Both levels from their committed inputs to GDS, then the sign-off command on each level and
# the project's own checks. The tile goes first, because the top's check of levels reads the
# tile's verdict.
SIGNOFF_JOBS ?= $(NUM_CORES)

# The top's supply bumps, as sign-off's feed points, from its power grid.
signoff/psf_top.sources.toml: top-final
	PSF_BUMP_ODB=$(TOP_RESULTS)/6_final.odb PSF_BUMP_TOML=$@ openroad -no_init -no_splash -exit -threads 1 \
	  flow/bump_sources.tcl

signoff:
	$(MAKE) --no-print-directory handoff signoff/psf_top.sources.toml
	signoff run signoff/psf_tile.toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_psf_tile.log 2>&1; \
	  tail -n 3 $(BUILD)/signoff_psf_tile.log
	signoff run signoff/psf_top.toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_psf_top.log 2>&1; \
	  tail -n 3 $(BUILD)/signoff_psf_top.log
	$(MAKE) --no-print-directory own-checks scan-shift four-state
	grep -h "^SIGNOFF" $(BUILD)/signoff_psf_tile.log $(BUILD)/signoff_psf_top.log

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

# Views of the placed tile, for the top's synthesis and early checks in the landing checks.
ci-tile-views: ci-place
	$(foreach corner,$(VIEW_CORNERS),$(TILE) DONT_USE_CELLS="$(PLACE_DONT_USE)" CORNERS=$(corner) PSF_VIEWS=$(TILE_VIEWS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/placed_views.tcl RUN_LOG_NAME_STEM=3_views_$(corner) &&) true

ci-top-synth: ci-tile-views
	$(MAKE) --no-print-directory top-stage-synth

# The landing checks that .ci/run calls.
ci:
	bash tests/ci.sh

# SIGN-OFF EARLY CHECKS
tile-early: tile-place
	signoff run signoff/psf_tile.toml --early $(TILE_RESULTS)/3_place.odb

top-early: top-place
	signoff run signoff/psf_top.toml --early $(TOP_RESULTS)/3_place.odb

# PICTURES
# Layout of each level for the run records, small enough to keep with them.
PICTURE_STAGE ?= 6_final

pictures:
	QT_QPA_PLATFORM=offscreen PSF_IMAGE_ODB=$(TILE_RESULTS)/$(PICTURE_STAGE).odb PSF_IMAGE_PNG=runs/psf_tile_$(PICTURE_STAGE).png \
	  PSF_IMAGE_WIDTH=420 openroad -no_init -threads $(NUM_CORES) -exit flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PSF_IMAGE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PSF_IMAGE_PNG=runs/psf_top_$(PICTURE_STAGE).png \
	  PSF_IMAGE_WIDTH=1000 openroad -no_init -threads $(NUM_CORES) -exit flow/layout_image.tcl

clean-tile:
	rm -rf $(TILE_WORK)

clean-top:
	rm -rf $(TOP_WORK)

-include flow/scan.mk flow/four_state.mk flow/checks.mk

# Prints the key files of the current inputs, for a build folder made before the keys.
print-keys:
	@echo $(TILE_KEYS) $(TOP_KEYS)
