# Tile layout

TILE_BUILD := build/tile
TILE_NETLIST ?= build/synth/saf_tile/synth.v
TILE_THREADS := 4
TILE_PICTURE := doc/images/saf_tile_placed.png
PLACE_HOOK ?= tools/pnr_place_hook.tcl
VIEW_HOOK ?= tools/pnr_view_hook.tcl
STAGE ?= tclsh flow/stage.tcl

TILE_ENV = env FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(TILE_BUILD) THREADS=$(TILE_THREADS) \
  CONSTRAINTS_DIR=$(CURDIR)/constraints TILE_NETLIST=$(CURDIR)/$(TILE_NETLIST) \
  TILE_SDC=$(CURDIR)/constraints/saf_tile_flow.sdc TILE_VIEW_SDC=$(CURDIR)/constraints/saf_tile_view.sdc \
  PLACE_HOOK=$(CURDIR)/$(PLACE_HOOK) VIEW_HOOK=$(CURDIR)/$(VIEW_HOOK)
TILE_COMMON := flow/tile/settings.tcl flow/common/platform.tcl
TILE_LOGS := $(TILE_BUILD)/logs
TILE_REPORT_INPUTS = $(TILE_BUILD)/4_place.hash $(TILE_COMMON) flow/tile/report.tcl constraints $(PLACE_HOOK)
TILE_VIEW_INPUTS = $(TILE_BUILD)/4_place.hash $(TILE_COMMON) flow/tile/views.tcl constraints $(VIEW_HOOK)

# Run one stage through the stage runner, log it and show its progress lines
# A stage takes the hash of the stage before it as input in place of its
# database, which is slow to hash and follows from the same inputs.
# $(1) stage name, $(2) inputs, $(3) outputs, $(4) command
define tile_stage
	@mkdir -p $(TILE_LOGS)
	@$(STAGE) $(TILE_BUILD)/$(1).hash "$(2)" "$(3)" $(4) > $(TILE_LOGS)/$(1).new 2>&1 \
	  || { mv $(TILE_LOGS)/$(1).new $(TILE_LOGS)/$(1).log; tail -40 $(TILE_LOGS)/$(1).log; echo "tile: $(1) failed, see $(TILE_LOGS)/$(1).log"; exit 1; }
	@if grep -q '^stage $(1): up to date' $(TILE_LOGS)/$(1).new; then cat $(TILE_LOGS)/$(1).new; rm $(TILE_LOGS)/$(1).new; \
	  else mv $(TILE_LOGS)/$(1).new $(TILE_LOGS)/$(1).log; \
	  grep -E '^(stage|floorplan|scan|pdn|pins|place|report|views|picture|worst|tns|Design area)' $(TILE_LOGS)/$(1).log || true; fi
endef

.PHONY: tile-floorplan tile-pdn tile-pins tile-place tile-report tile-views tile-picture tile-check tile-check-test tile-abstract-test tile-early tile-layout

tile-floorplan: synth-tile
	$(call tile_stage,1_floorplan,$(TILE_NETLIST) $(TILE_COMMON) flow/common/platform_lef.tcl flow/common/scan_swap.tcl flow/tile/floorplan.tcl,$(TILE_BUILD)/1_floorplan.odb,$(TILE_ENV) $(PNR) flow/tile/floorplan.tcl)

tile-pdn: tile-floorplan
	$(call tile_stage,2_pdn,$(TILE_BUILD)/1_floorplan.hash $(TILE_COMMON) flow/tile/pdn.tcl,$(TILE_BUILD)/2_pdn.odb,$(TILE_ENV) $(PNR) flow/tile/pdn.tcl)

tile-pins: tile-pdn
	$(call tile_stage,3_pins,$(TILE_BUILD)/2_pdn.hash $(TILE_COMMON) flow/tile/pins.tcl,$(TILE_BUILD)/3_pins.odb,$(TILE_ENV) $(PNR) flow/tile/pins.tcl)

tile-place: tile-pins
	$(call tile_stage,4_place,$(TILE_BUILD)/3_pins.hash $(TILE_COMMON) flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/tile/place.tcl constraints $(PLACE_HOOK),$(TILE_BUILD)/4_place.odb $(TILE_BUILD)/4_place.def $(TILE_BUILD)/4_place.v,$(TILE_ENV) $(PNR) flow/tile/place.tcl)

tile-report: tile-place
	$(call tile_stage,report_func,$(TILE_REPORT_INPUTS),$(TILE_BUILD)/reports/4_place_func.rpt,$(TILE_ENV) MODE=func REPORT_SOURCE=4_place $(PNR) flow/tile/report.tcl)
	$(call tile_stage,report_capture,$(TILE_REPORT_INPUTS),$(TILE_BUILD)/reports/4_place_capture.rpt,$(TILE_ENV) MODE=capture REPORT_SOURCE=4_place $(PNR) flow/tile/report.tcl)
	$(call tile_stage,report_shift,$(TILE_REPORT_INPUTS),$(TILE_BUILD)/reports/4_place_shift.rpt,$(TILE_ENV) MODE=shift REPORT_SOURCE=4_place $(PNR) flow/tile/report.tcl)

# Write each corner's view in a session of its own
tile-views: tile-place
	$(call tile_stage,views_ss,$(TILE_VIEW_INPUTS),$(TILE_BUILD)/placed_views/saf_tile_ss.lib $(TILE_BUILD)/placed_views/saf_tile.lef,$(TILE_ENV) CORNER=SS VIEW_SOURCE=4_place $(PNR) flow/tile/views.tcl)
	$(call tile_stage,views_tt,$(TILE_VIEW_INPUTS),$(TILE_BUILD)/placed_views/saf_tile_tt.lib,$(TILE_ENV) CORNER=TT VIEW_SOURCE=4_place $(PNR) flow/tile/views.tcl)
	$(call tile_stage,views_ff,$(TILE_VIEW_INPUTS),$(TILE_BUILD)/placed_views/saf_tile_ff.lib,$(TILE_ENV) CORNER=FF VIEW_SOURCE=4_place $(PNR) flow/tile/views.tcl)

tile-picture: tile-place
	@mkdir -p $(dir $(TILE_PICTURE))
	$(call tile_stage,picture,$(TILE_BUILD)/4_place.hash flow/common/picture.py,$(TILE_PICTURE),python3 flow/common/picture.py --def $(TILE_BUILD)/4_place.def $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --out $(TILE_PICTURE) --width 640)

tile-check: tile-place
	python3 checks/floorplan_check.py --level saf_tile --def $(TILE_BUILD)/4_place.def --settings flow/tile/settings.tcl

tile-check-test: tile-place
	python3 tests/floorplan_check_test.py $(TILE_BUILD)/4_place.def

# Route probes to the tile's abstract, upright, mirrored and off track
tile-abstract-test: tile-views
	PNR="$(PNR)" bash tests/tile_abstract_test.sh $(TILE_BUILD)/placed_views

# Hold the placed tile's constraints and taps to the limits
tile-early: tile-place
	signoff run signoff/saf_tile.toml --early $(TILE_BUILD)/4_place.def -j $(TILE_THREADS) --out $(TILE_BUILD)/signoff-early

tile-layout: tile-report tile-views tile-picture tile-check

TEST_TARGETS += tile-check tile-check-test tile-abstract-test tile-early
