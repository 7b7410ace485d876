# Tile layout after placement

PYTHON_EXE ?= python3
FINISH_HOOK ?= tools/pnr_finish_hook.tcl
TILE_BACKEND := flow/tile/backend_settings.tcl flow/tile/corners.tcl flow/tile/clock_report.tcl
TILE_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_FINAL_VIEW_INPUTS = $(TILE_BUILD)/7_final.hash $(TILE_COMMON) flow/tile/final_views.tcl constraints $(VIEW_HOOK)

# Run one stage through the stage runner, log it and show its progress lines
# $(1) stage name, $(2) inputs, $(3) outputs, $(4) command
define backend_stage
	@mkdir -p $(TILE_LOGS)
	@$(STAGE) $(TILE_BUILD)/$(1).hash "$(2)" "$(3)" $(4) > $(TILE_LOGS)/$(1).new 2>&1 \
	  || { mv $(TILE_LOGS)/$(1).new $(TILE_LOGS)/$(1).log; tail -40 $(TILE_LOGS)/$(1).log; echo "tile: $(1) failed, see $(TILE_LOGS)/$(1).log"; exit 1; }
	@if grep -q '^stage $(1): up to date' $(TILE_LOGS)/$(1).new; then cat $(TILE_LOGS)/$(1).new; rm $(TILE_LOGS)/$(1).new; \
	  else mv $(TILE_LOGS)/$(1).new $(TILE_LOGS)/$(1).log; \
	  grep -E '^(stage|cts|route|finish|gds|views|worst|tns|Design area|clk )|($(PNR_LOG_MESSAGES))' $(TILE_LOGS)/$(1).log || true; fi
endef

.PHONY: tile-cts tile-route tile-finish tile-final-views tile-backend

tile-cts: tile-place
	$(call backend_stage,5_cts,$(TILE_BUILD)/4_place.hash $(TILE_COMMON) $(TILE_BACKEND) flow/common/scan_reorder.tcl flow/tile/cts.tcl constraints $(PLACE_HOOK),$(TILE_BUILD)/5_cts.odb,$(TILE_ENV) $(PNR) flow/tile/cts.tcl)

tile-route: tile-cts
	$(call backend_stage,6_route,$(TILE_BUILD)/5_cts.hash $(TILE_COMMON) $(TILE_BACKEND) flow/tile/route.tcl constraints $(PLACE_HOOK),$(TILE_BUILD)/6_groute.odb $(TILE_BUILD)/6_route.odb,$(TILE_ENV) $(PNR) flow/tile/route.tcl)

tile-finish: tile-route
	$(call backend_stage,7_final,$(TILE_BUILD)/6_route.hash $(TILE_COMMON) $(TILE_BACKEND) flow/tile/finish.tcl constraints $(PLACE_HOOK) $(FINISH_HOOK),$(TILE_BUILD)/7_final.odb $(TILE_BUILD)/7_final.def $(TILE_BUILD)/7_final.v $(TILE_BUILD)/7_final.spef,$(TILE_ENV) FINISH_HOOK=$(CURDIR)/$(FINISH_HOOK) $(PNR) flow/tile/finish.tcl)
	$(call backend_stage,7_gds,$(TILE_BUILD)/7_final.hash flow/tile/gds.py,$(TILE_BUILD)/7_final.gds,$(PYTHON_EXE) flow/tile/gds.py --def $(TILE_BUILD)/7_final.def --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(foreach lef,$(TILE_KIT_LEF),--lef $(lef)) $(foreach gds,$(TILE_KIT_GDS),--gds $(gds)) --top saf_tile --out $(TILE_BUILD)/7_final.gds)

# Write each corner's view of the routed tile in a session of its own
tile-final-views: tile-finish
	$(call backend_stage,final_views_ss,$(TILE_FINAL_VIEW_INPUTS),$(TILE_BUILD)/views/saf_tile_ss.lib $(TILE_BUILD)/views/saf_tile.lef,$(TILE_ENV) CORNER=SS $(PNR) flow/tile/final_views.tcl)
	$(call backend_stage,final_views_tt,$(TILE_FINAL_VIEW_INPUTS),$(TILE_BUILD)/views/saf_tile_tt.lib,$(TILE_ENV) CORNER=TT $(PNR) flow/tile/final_views.tcl)
	$(call backend_stage,final_views_ff,$(TILE_FINAL_VIEW_INPUTS),$(TILE_BUILD)/views/saf_tile_ff.lib,$(TILE_ENV) CORNER=FF $(PNR) flow/tile/final_views.tcl)

tile-backend: tile-final-views

# Picture of the routed tile, fill left out
TILE_FINAL_PICTURE := doc/images/saf_tile_final.png
.PHONY: tile-final-picture
tile-final-picture: tile-finish
	$(call backend_stage,final_picture,$(TILE_BUILD)/7_final.hash flow/common/picture.py,$(TILE_FINAL_PICTURE),python3 flow/common/picture.py --def $(TILE_BUILD)/7_final.def $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --out $(TILE_FINAL_PICTURE) --width 640)
