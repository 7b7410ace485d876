# Top layout

TOP_BUILD := build/top
TOP_NETLIST ?= build/synth/saf_top/synth.v
TOP_THREADS := 4
TOP_PICTURE := doc/images/saf_top_placed.png
# The top is laid out on the routed tile's views. Placed views, in
# build/tile/placed_views, let it start before the tile is routed.
TOP_TILE_VIEWS ?= build/tile/views
TOP_TILE_VIEWS_TARGET := $(if $(filter build/tile/placed_views,$(TOP_TILE_VIEWS)),tile-views,tile-final-views)
PLACE_HOOK ?= tools/pnr_place_hook.tcl
TOP_PLACE_HOOK ?= $(firstword $(wildcard tools/pnr_top_place_hook.tcl) $(PLACE_HOOK))
STAGE ?= tclsh flow/stage.tcl

# The top is placed, repaired and routed on a budget view of the tile: the
# tile's views with every budgeted arc replaced by the tile's port budget,
# so that the top is closed to the budgets that the tile is signed off with
# and not to the tile's own slack. The maximum delays are asked 5 ps inside
# the budgets. The minimum delays are asked 3 ps inside, because a hold
# check already takes the tile's clock pin at its late arrival, after the
# budgets' reference. The slews are those at the tiles' clock pins (run
# budgets-1). Sign-off and the project's checks read the tile's own views.
TOP_BUDGET_VIEWS := $(TOP_BUILD)/budget_views
TOP_BUDGET_GROUPS := lane_data* advance bcast_in* bcast_out* cfg_data* sum_data*
TOP_BUDGET_MARGIN_MAX := 5
TOP_BUDGET_MARGIN_MIN := 3
TOP_BUDGET_SLEW_SS := 32
TOP_BUDGET_SLEW_FF := 21

TOP_ENV = env FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(TOP_BUILD) THREADS=$(TOP_THREADS) \
  TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) TOP_SDC=$(CURDIR)/constraints/saf_top_flow.sdc \
  TILE_LEF=$(CURDIR)/$(TOP_TILE_VIEWS)/saf_tile.lef TILE_LIB=$(CURDIR)/$(TOP_BUDGET_VIEWS)/saf_tile_ss.lib \
  TILE_LIB_TT=$(CURDIR)/$(TOP_TILE_VIEWS)/saf_tile_tt.lib \
  PLACE_HOOK=$(CURDIR)/$(TOP_PLACE_HOOK)
TOP_COMMON := flow/top/settings.tcl flow/common/platform.tcl
TOP_TILE_INPUTS := $(TOP_TILE_VIEWS)/saf_tile.lef $(TOP_BUDGET_VIEWS)/saf_tile_ss.lib
TOP_LOGS := $(TOP_BUILD)/logs

# Run one stage through the stage runner, log it and show its progress lines.
# A stage that is up to date keeps the log of its last run.
# $(1) stage name, $(2) inputs, $(3) outputs, $(4) command
define top_stage
	@mkdir -p $(TOP_LOGS)
	@$(STAGE) $(TOP_BUILD)/$(1).hash "$(2)" "$(3)" $(4) > $(TOP_LOGS)/$(1).new 2>&1 \
	  || { mv $(TOP_LOGS)/$(1).new $(TOP_LOGS)/$(1).log; tail -40 $(TOP_LOGS)/$(1).log; echo "top: $(1) failed, see $(TOP_LOGS)/$(1).log"; exit 1; }
	@if grep -q '^stage $(1): up to date' $(TOP_LOGS)/$(1).new; then cat $(TOP_LOGS)/$(1).new; rm $(TOP_LOGS)/$(1).new; \
	  else mv $(TOP_LOGS)/$(1).new $(TOP_LOGS)/$(1).log; \
	  grep -E '^(stage|floorplan|scan|pdn|place|legal|ir|picture|cts|route|finish|gds|tns|wns|worst|Design area)|$(PNR_ROUTE_LOG_MESSAGES)' $(TOP_LOGS)/$(1).log || true; fi
endef

.PHONY: top-start top-pin-table top-floorplan top-pdn top-place top-ir top-picture top-check top-early top-layout

# Release 1.1's ports, pins and outline, which the top keeps
TOP_PIN_TABLE := flow/top/release_1_1_pins.tsv

# Write the frozen check's start from the pin table alone
top-start:
	$(call top_stage,0_start,$(TOP_PIN_TABLE) flow/top/pin_table.py,$(TOP_BUILD)/0_start.def,python3 flow/top/pin_table.py start --table $(TOP_PIN_TABLE) --out $(TOP_BUILD)/0_start.def)

# Renew the pin table from a routed top, named by PIN_TABLE_DEF and PIN_TABLE_RELEASE
top-pin-table:
	python3 flow/top/pin_table.py table --def $(PIN_TABLE_DEF) --release $(PIN_TABLE_RELEASE) \
	  --macro saf_tile --macro fakeram_256x64 --out $(TOP_PIN_TABLE)

# Write the tile's budget views for the slow and fast corners
.PHONY: top-budget-views
top-budget-views: $(TOP_TILE_VIEWS_TARGET)
	$(call top_stage,budget_views,$(TOP_TILE_VIEWS)/saf_tile_ss.lib $(TOP_TILE_VIEWS)/saf_tile_ff.lib constraints/saf_tile_budgets.sdc flow/top/budget_view.py,\
	  $(TOP_BUDGET_VIEWS)/saf_tile_ss.lib $(TOP_BUDGET_VIEWS)/saf_tile_ff.lib,\
	  sh -c 'mkdir -p $(TOP_BUDGET_VIEWS) \
	  && python3 flow/top/budget_view.py --lib $(TOP_TILE_VIEWS)/saf_tile_ss.lib --budgets constraints/saf_tile_budgets.sdc \
	    --sides $(addsuffix :max,$(TOP_BUDGET_GROUPS)) --margin $(TOP_BUDGET_MARGIN_MAX) --clock-slew $(TOP_BUDGET_SLEW_SS) --out $(TOP_BUDGET_VIEWS)/saf_tile_ss.lib \
	  && python3 flow/top/budget_view.py --lib $(TOP_TILE_VIEWS)/saf_tile_ff.lib --budgets constraints/saf_tile_budgets.sdc \
	    --sides $(addsuffix :min,$(TOP_BUDGET_GROUPS)) --margin $(TOP_BUDGET_MARGIN_MIN) --clock-slew $(TOP_BUDGET_SLEW_FF) --out $(TOP_BUDGET_VIEWS)/saf_tile_ff.lib')

# The floorplan fails where a pin, the die or the core differs from the pin table
top-floorplan: top-budget-views $(if $(filter build/synth/saf_top/synth.v,$(TOP_NETLIST)),synth-top)
	$(call top_stage,1_floorplan,$(TOP_NETLIST) $(TOP_TILE_INPUTS) $(TOP_COMMON) flow/common/platform_lef.tcl flow/top/floorplan.tcl $(TOP_PIN_TABLE) constraints,$(TOP_BUILD)/1_floorplan.odb,$(TOP_ENV) PIN_TABLE=$(CURDIR)/$(TOP_PIN_TABLE) $(PNR) flow/top/floorplan.tcl)

top-pdn: top-floorplan
	$(call top_stage,2_pdn,$(TOP_BUILD)/1_floorplan.odb $(TOP_COMMON) flow/common/scan_swap.tcl flow/top/pdn.tcl,$(TOP_BUILD)/2_pdn.odb $(TOP_BUILD)/power_sources.toml $(TOP_BUILD)/bumps_VDD.vsrc $(TOP_BUILD)/bumps_VSS.vsrc,$(TOP_ENV) $(PNR) flow/top/pdn.tcl)

top-place: top-pdn
	$(call top_stage,3_place,$(TOP_BUILD)/2_pdn.odb $(TOP_TILE_INPUTS) $(TOP_COMMON) flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/top/scan_chains.tcl flow/top/legal.tcl flow/top/place.tcl constraints $(TOP_PLACE_HOOK),$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def,$(TOP_ENV) $(PNR) flow/top/place.tcl)

# Estimate the static drop at the bumps
top-ir: top-place
	$(call top_stage,ir,$(TOP_BUILD)/3_place.odb $(TOP_TILE_VIEWS)/saf_tile_tt.lib $(TOP_COMMON) flow/top/ir.tcl constraints,$(TOP_BUILD)/ir_VDD.csv $(TOP_BUILD)/ir_VSS.csv,$(TOP_ENV) $(PNR) flow/top/ir.tcl)

top-picture: top-place
	@mkdir -p $(dir $(TOP_PICTURE))
	$(call top_stage,picture,$(TOP_BUILD)/3_place.hash flow/common/picture.py,$(TOP_PICTURE),python3 flow/common/picture.py --def $(TOP_BUILD)/3_place.def $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(TOP_TILE_VIEWS)/saf_tile.lef --out $(TOP_PICTURE) --width 720)

top-check: top-place
	python3 checks/floorplan_check.py --level saf_top --def $(TOP_BUILD)/3_place.def --settings flow/top/settings.tcl \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(TOP_TILE_VIEWS)/saf_tile.lef

# Hold the placed top's constraints and taps to the limits
top-early: top-place
	signoff run signoff/saf_top.toml --early $(TOP_BUILD)/3_place.def -j $(TOP_THREADS) --out $(TOP_BUILD)/signoff-early

top-layout: top-picture top-check top-ir

# Clock tree, routing and finishing
TOP_BACKEND := $(TOP_COMMON) flow/top/backend_settings.tcl flow/top/corners.tcl flow/top/report.tcl \
  $(TOP_BUDGET_VIEWS)/saf_tile_ff.lib flow/top/flow_exceptions.tcl constraints $(TOP_PLACE_HOOK)
ROUTE_HOOK ?= tools/pnr_top_route_hook.tcl
REPAIR_HOOK ?= tools/pnr_top_repair_hook.tcl
TOP_BACKEND_ENV = $(TOP_ENV) TILE_LIB_FF=$(CURDIR)/$(TOP_BUDGET_VIEWS)/saf_tile_ff.lib ROUTE_HOOK=$(CURDIR)/$(ROUTE_HOOK)

.PHONY: top-cts top-groute top-route top-finish

top-cts: top-place
	$(call top_stage,4_cts,$(TOP_BUILD)/3_place.hash $(TOP_BACKEND) flow/common/scan_reorder.tcl flow/top/cts.tcl,$(TOP_BUILD)/4_cts.odb,$(TOP_BACKEND_ENV) $(PNR) flow/top/cts.tcl)


top-groute: top-cts
	$(call top_stage,5_groute,$(TOP_BUILD)/4_cts.hash $(TOP_BACKEND) $(ROUTE_HOOK) flow/top/groute.tcl,$(TOP_BUILD)/5_groute.odb,$(TOP_BACKEND_ENV) $(PNR) flow/top/groute.tcl)

top-route: top-groute
	$(call top_stage,5_route,$(TOP_BUILD)/5_groute.hash $(TOP_BACKEND) flow/top/route.tcl $(REPAIR_HOOK),$(TOP_BUILD)/5_route.odb,$(TOP_BACKEND_ENV) REPAIR_HOOK=$(CURDIR)/$(REPAIR_HOOK) $(PNR) flow/top/route.tcl)


# Finish, then merge the GDS with the kit's cells and the routed tile. The
# kit has no layout of the event memory, which stays a black box. The final
# views are linked under the plain names that the checks and sign-off read.
FINISH_HOOK ?= tools/pnr_finish_hook.tcl
TOP_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
TOP_KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_TILE_GDS ?= build/tile/7_final.gds

# Keep the sign-off's copy of the bump list equal to the grid's
TOP_POWER_SOURCES := signoff/saf_top_power.toml

.PHONY: top-power-sources
top-power-sources: top-pdn
	cp $(TOP_BUILD)/power_sources.toml $(TOP_POWER_SOURCES)

top-finish: top-route
	@cmp -s $(TOP_BUILD)/power_sources.toml $(TOP_POWER_SOURCES) \
	  || { echo "top: $(TOP_POWER_SOURCES) differs from the grid's bumps, run make top-power-sources"; exit 1; }
	$(call top_stage,6_final,$(TOP_BUILD)/5_route.hash $(TOP_BACKEND) flow/top/finish.tcl $(FINISH_HOOK) $(ROUTE_HOOK),$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef,$(TOP_BACKEND_ENV) FINISH_HOOK=$(CURDIR)/$(FINISH_HOOK) $(PNR) flow/top/finish.tcl)
	$(call top_stage,6_gds,$(TOP_BUILD)/6_final.hash $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/saf_tile.lef flow/top/gds.py,$(TOP_BUILD)/6_final.gds,$(PYTHON_EXE) flow/top/gds.py --def $(TOP_BUILD)/6_final.def \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(foreach lef,$(TOP_KIT_LEF) $(CURDIR)/$(TOP_TILE_VIEWS)/saf_tile.lef,--lef $(lef)) \
	  $(foreach gds,$(TOP_KIT_GDS),--gds $(gds)) --block $(CURDIR)/$(TOP_TILE_GDS) --black-box fakeram_256x64 --top saf_top --out $(TOP_BUILD)/6_final.gds)
	@for view in def v spef gds; do ln -sfn 6_final.$$view $(TOP_BUILD)/final.$$view; done

# Picture of the finished top, fill left out
TOP_FINAL_PICTURE := doc/images/saf_top_final.png
.PHONY: top-final-picture
top-final-picture: top-finish
	$(call top_stage,final_picture,$(TOP_BUILD)/6_final.hash flow/common/picture.py,$(TOP_FINAL_PICTURE),python3 flow/common/picture.py --def $(TOP_BUILD)/6_final.def $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(TOP_TILE_VIEWS)/saf_tile.lef --out $(TOP_FINAL_PICTURE) --width 720)

TEST_TARGETS += top-check top-early
