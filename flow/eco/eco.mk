# ECOs on the released top

# ECO names the change on the command line (make eco-finish ECO=NAME, or
# make eco-metal-finish ECO=NAME for a change in metal alone): its patches
# in eco/NAME, its design file designs/saf_top_NAME.json and its sign-off
# configuration signoff/saf_top_NAME.toml. The stages work on the routed
# top of the current base release. ECO 1 was folded into the sources of
# release 2.0, and ECO 2, made in metal on release 2.0, into those of
# release 3.0.
ECO ?=
ECO_NAME := $(ECO)
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth/saf_top
ECO_DESIGN := designs/saf_top_$(ECO_NAME).json
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

.PHONY: eco-named eco-sources eco-synth eco-equiv-synth

eco-named:
	@test -n "$(ECO_NAME)" || { echo "eco: no ECO named (make eco-finish ECO=NAME)"; exit 1; }
	@test -d eco/$(ECO_NAME) -a -f $(ECO_DESIGN) || { echo "eco: eco/$(ECO_NAME) or $(ECO_DESIGN) is missing"; exit 1; }

# Apply the ECO's patches to a copy of the released sources
eco-sources: eco-named
	@mkdir -p $(ECO_BUILD)
	@$(STAGE) $(ECO_BUILD)/sources.hash "rtl tb model tests/cases eco/$(ECO_NAME)" "$(ECO_SRC)/rtl" \
	  sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ \
	  && for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done'

ECO_SOURCES = $(shell tclsh flow/design_files.tcl $(ECO_DESIGN))

# Synthesize the patched top as the released top was
eco-synth: eco-sources
	@mkdir -p $(ECO_SYNTH)
	@$(STAGE) $(ECO_SYNTH)/synth.hash "$(ECO_DESIGN) $(ECO_SRC)/rtl constraints tools/synth.tcl" "$(ECO_SYNTH)/synth.v $(ECO_SYNTH)/ref.v" \
	  sh -c '$(SYNTH) -top saf_top -out $(ECO_SYNTH) -sdc constraints/saf_top_func.sdc -reset rst_n -reset presetn -clock clk -clock pclk \
	  -blackbox saf_tile -liberty $(LIB_DIR)/fakeram_256x64.lib -- $(ECO_SOURCES) > $(ECO_SYNTH)/synth.log 2>&1' \
	  || { tail -40 $(ECO_SYNTH)/synth.log; echo "eco-synth failed, see $(ECO_SYNTH)/synth.log"; exit 1; }
	@grep -E '^(synth:|cells|registers|area|worst slack|total negative)|$(SYNTH_LOG_MESSAGES)' $(ECO_SYNTH)/synth.log
	tclsh flow/cell_report.tcl $(ECO_SYNTH)/synth.v $(ECO_SYNTH)/counts.rpt

# Prove the patched synthesis equal to the patched RTL
eco-equiv-synth: eco-synth
	@$(STAGE) $(ECO_SYNTH)/equiv.hash "$(ECO_SYNTH)/synth.v $(ECO_SYNTH)/ref.v $(ECO_SYNTH)/equiv.yaml" "$(ECO_SYNTH)/equiv.json" \
	  sh -c 'cd $$(realpath $(dir $(ECO_SYNTH))) && $(EQUIV) $(notdir $(ECO_SYNTH))/equiv.yaml > $(notdir $(ECO_SYNTH))/equiv.out 2>&1' \
	  || { tail -20 $(ECO_SYNTH)/equiv.out; echo "eco-equiv-synth failed, see $(ECO_SYNTH)/equiv.out"; exit 1; }
	@grep -h Verdict $(ECO_SYNTH)/equiv.out

# Layout stages on the released routed top, each saving its database
ECO_TOP := $(ECO_BUILD)/top
ECO_LOGS := $(ECO_TOP)/logs
ECO_ENV = $(TOP_BACKEND_ENV) BUILD_DIR=$(CURDIR)/$(ECO_TOP) RELEASED_DIR=$(CURDIR)/$(TOP_BUILD) ECO_PREFIX=$(ECO_NAME)
ECO_FLOW := $(TOP_BACKEND) flow/eco/settings.tcl
ECO_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(TOP_TILE_VIEWS)/saf_tile.lef
ECO_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT RVT,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

# $(1) stage name, $(2) inputs, $(3) outputs, $(4) command
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@$(STAGE) $(ECO_TOP)/$(1).hash "$(2)" "$(3)" $(4) > $(ECO_LOGS)/$(1).new 2>&1 \
	  || { mv $(ECO_LOGS)/$(1).new $(ECO_LOGS)/$(1).log; tail -40 $(ECO_LOGS)/$(1).log; echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }
	@if grep -q '^stage $(1): up to date' $(ECO_LOGS)/$(1).new; then cat $(ECO_LOGS)/$(1).new; rm $(ECO_LOGS)/$(1).new; \
	  else mv $(ECO_LOGS)/$(1).new $(ECO_LOGS)/$(1).log; \
	  grep -E '^(stage|eco|finish|gds|tns|wns|worst|Design area)|$(PNR_ROUTE_LOG_MESSAGES)' $(ECO_LOGS)/$(1).log || true; fi
endef

.PHONY: eco-start eco-compare eco-diff eco-patch eco-repair eco-route eco-finish eco-layout eco-frozen eco-frozen-list

eco-start: eco-named top-route
	$(call eco_stage,0_start,$(TOP_BUILD)/5_route.odb flow/eco/start.tcl,$(ECO_TOP)/0_start.v $(ECO_TOP)/0_start.def,$(ECO_ENV) $(PNR) flow/eco/start.tcl)

# Registers whose next state the patch changes, and the new ones
eco-compare: eco-synth synth-top
	$(call eco_stage,1_compare,$(TOP_SYNTH)/synth.v $(ECO_SYNTH)/synth.v $(ECO_SYNTH)/ref.v.boxes tools/eco_compare.py,$(ECO_BUILD)/compare/changed.txt,\
	  $(ECO_COMPARE) --released $(TOP_SYNTH)/synth.v --patched $(ECO_SYNTH)/synth.v --boxes $(ECO_SYNTH)/ref.v.boxes \
	  --job-from $(ECO_SYNTH)/equiv.yaml --dir $(ECO_BUILD)/compare --out $(ECO_BUILD)/compare/changed.txt)

# The cones of those registers in the patched netlist, less what the routed top has
eco-diff: eco-start eco-compare
	$(call eco_stage,1_edits,$(ECO_SYNTH)/synth.v $(ECO_TOP)/0_start.v $(ECO_BUILD)/compare/changed.txt flow/eco/netlist_diff.py $(ECO_LIBS),$(ECO_TOP)/1_edits.tcl,\
	  python3 flow/eco/netlist_diff.py --patched $(ECO_SYNTH)/synth.v --routed $(ECO_TOP)/0_start.v $(foreach lef,$(ECO_LEFS),--lef $(lef)) $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  --changed $(ECO_BUILD)/compare/changed.txt --prefix $(ECO_NAME) --out $(ECO_TOP)/1_edits.tcl --report $(ECO_TOP)/1_edits.rpt)

eco-patch: eco-diff
	$(call eco_stage,2_patch,$(TOP_BUILD)/5_route.odb $(ECO_TOP)/1_edits.tcl $(ECO_FLOW) flow/common/scan_reorder.tcl flow/eco/patch.tcl $(ROUTE_HOOK),$(ECO_TOP)/2_patch.odb,$(ECO_ENV) $(PNR) flow/eco/patch.tcl)

# The frozen check's exceptions, which the sign-off configuration includes
ECO_FROZEN := signoff/saf_top_$(ECO_NAME).frozen.toml
eco-frozen-list: eco-patch
	$(call eco_stage,frozen,$(ECO_TOP)/reports/2_patch.rpt $(ECO_TOP)/1_edits.tcl flow/eco/frozen_except.py,$(ECO_TOP)/frozen.toml,\
	  python3 flow/eco/frozen_except.py --report $(ECO_TOP)/reports/2_patch.rpt --new-registers $(ECO_TOP)/1_edits.tcl --out $(ECO_TOP)/frozen.toml)

# Renew the committed copy after a change to the patch
eco-frozen: eco-frozen-list
	cp $(ECO_TOP)/frozen.toml $(ECO_FROZEN)

eco-repair: eco-patch
	$(call eco_stage,3_repair,$(ECO_TOP)/2_patch.hash $(ECO_FLOW) flow/eco/repair.tcl $(ROUTE_HOOK),$(ECO_TOP)/3_repair.odb,$(ECO_ENV) $(PNR) flow/eco/repair.tcl)

eco-route: eco-repair
	$(call eco_stage,5_route,$(ECO_TOP)/3_repair.hash $(ECO_FLOW) flow/eco/route.tcl $(ROUTE_HOOK),$(ECO_TOP)/5_route.odb,$(ECO_ENV) $(PNR) flow/eco/route.tcl)

# Fill, extract and merge as the released top was
eco-finish: eco-route eco-frozen-list
	@cmp -s $(ECO_TOP)/frozen.toml $(ECO_FROZEN) \
	  || { echo "eco: $(ECO_FROZEN) differs from the patch's report, run make eco-frozen"; exit 1; }
	$(call eco_stage,6_final,$(ECO_TOP)/5_route.hash $(TOP_BACKEND) flow/top/finish.tcl $(FINISH_HOOK) $(ROUTE_HOOK),$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef,$(ECO_ENV) FINISH_HOOK=$(CURDIR)/$(FINISH_HOOK) $(PNR) flow/top/finish.tcl)
	$(call eco_stage,6_gds,$(ECO_TOP)/6_final.hash $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/saf_tile.lef flow/top/gds.py,$(ECO_TOP)/6_final.gds,$(PYTHON_EXE) flow/top/gds.py --def $(ECO_TOP)/6_final.def \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(foreach lef,$(TOP_KIT_LEF) $(CURDIR)/$(TOP_TILE_VIEWS)/saf_tile.lef,--lef $(lef)) \
	  $(foreach gds,$(TOP_KIT_GDS),--gds $(gds)) --block $(CURDIR)/$(TOP_TILE_GDS) --black-box fakeram_256x64 --top saf_top --out $(ECO_TOP)/6_final.gds)
	@for view in def v spef gds; do ln -sfn 6_final.$$view $(ECO_TOP)/final.$$view; done

eco-layout: eco-finish

# Metal-only change on the released routed top, fill included, from its
# spare cells. ECO names the change and eco/NAME/spares.tcl maps it.
ECO_SPARES = eco/$(ECO_NAME)/spares.tcl
ECO_ROUTE_HOOK ?= tools/pnr_eco_route_hook.tcl
ECO_METAL_ENV = $(ECO_ENV) ROUTE_HOOK=$(CURDIR)/$(ECO_ROUTE_HOOK)
.PHONY: eco-metal-spares eco-metal-route eco-metal-finish

eco-metal-spares: eco-named top-finish
	$(call eco_stage,2_spares,$(TOP_BUILD)/6_final.odb $(ECO_SPARES) $(ECO_FLOW) flow/eco/spare_map.tcl $(ECO_ROUTE_HOOK),$(ECO_TOP)/2_spares.odb,\
	  $(ECO_METAL_ENV) ECO_SPARES=$(CURDIR)/$(ECO_SPARES) $(PNR) flow/eco/spare_map.tcl)

eco-metal-route: eco-metal-spares
	$(call eco_stage,5_route,$(ECO_TOP)/2_spares.hash $(TOP_BACKEND) flow/eco/metal_route.tcl $(ECO_ROUTE_HOOK),$(ECO_TOP)/5_route.odb,$(ECO_METAL_ENV) $(PNR) flow/eco/metal_route.tcl)

eco-metal-finish: eco-metal-route
	$(call eco_stage,6_final,$(ECO_TOP)/5_route.hash $(TOP_BACKEND) flow/eco/metal_finish.tcl $(FINISH_HOOK),$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef,$(ECO_METAL_ENV) FINISH_HOOK=$(CURDIR)/$(FINISH_HOOK) $(PNR) flow/eco/metal_finish.tcl)
	$(call eco_stage,6_gds,$(ECO_TOP)/6_final.hash $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/saf_tile.lef flow/top/gds.py,$(ECO_TOP)/6_final.gds,$(PYTHON_EXE) flow/top/gds.py --def $(ECO_TOP)/6_final.def \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(foreach lef,$(TOP_KIT_LEF) $(CURDIR)/$(TOP_TILE_VIEWS)/saf_tile.lef,--lef $(lef)) \
	  $(foreach gds,$(TOP_KIT_GDS),--gds $(gds)) --block $(CURDIR)/$(TOP_TILE_GDS) --black-box fakeram_256x64 --top saf_top --out $(ECO_TOP)/6_final.gds)
	@for view in def v spef gds; do ln -sfn 6_final.$$view $(ECO_TOP)/final.$$view; done

# Picture of the change: its routed nets by layer over the cells, the used
# spares in red and the cells whose pins moved in yellow
ECO_PICTURE = doc/images/saf_top_$(ECO_NAME).png
.PHONY: eco-picture
eco-picture: eco-metal-finish
	$(call eco_stage,picture,$(ECO_TOP)/6_final.hash $(ECO_TOP)/reports/2_spares.rpt flow/eco/picture.py flow/common/picture.py,$(ECO_PICTURE),\
	  python3 flow/eco/picture.py --def $(ECO_TOP)/6_final.def $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(TOP_TILE_VIEWS)/saf_tile.lef --change $(ECO_TOP)/reports/2_spares.rpt --out $(ECO_PICTURE))

# Route the finished top again through the metal-only stages with no change,
# and fail if the detailed router reworks any net. ROUTE_REWORK_TOP can name
# another finished top's folder, which must hold 6_final.odb and 6_final.def.
ROUTE_REWORK_TOP ?= $(TOP_BUILD)
ROUTE_REWORK_BUILD ?= build/checks/route_rework
ROUTE_REWORK_ENV = $(ECO_METAL_ENV) BUILD_DIR=$(CURDIR)/$(ROUTE_REWORK_BUILD) RELEASED_DIR=$(abspath $(ROUTE_REWORK_TOP)) \
  ECO_SPARES=$(CURDIR)/flow/eco/no_change.tcl
.PHONY: check-route-rework check-route-rework-rule
check-route-rework: $(if $(filter $(TOP_BUILD),$(ROUTE_REWORK_TOP)),top-finish)
	@rm -rf $(ROUTE_REWORK_BUILD)
	@mkdir -p $(ROUTE_REWORK_BUILD)/logs
	@for step in spare_map metal_route; do \
	  echo "route_rework: $$step on $(ROUTE_REWORK_TOP)/6_final.odb"; \
	  $(ROUTE_REWORK_ENV) $(PNR) flow/eco/$$step.tcl > $(ROUTE_REWORK_BUILD)/logs/$$step.log 2>&1 \
	    || { tail -20 $(ROUTE_REWORK_BUILD)/logs/$$step.log; echo "route_rework: FAIL, $$step stopped, see $(ROUTE_REWORK_BUILD)/logs/$$step.log"; exit 1; }; \
	  grep '^eco: ' $(ROUTE_REWORK_BUILD)/logs/$$step.log || true; \
	done
	@$(ROUTE_REWORK_ENV) ROUTE_REWORK_ROUTED=$(CURDIR)/$(ROUTE_REWORK_BUILD)/5_route.odb \
	  ROUTE_REWORK_RELEASED=$(abspath $(ROUTE_REWORK_TOP))/6_final.def ROUTE_REWORK_OUT=$(CURDIR)/$(ROUTE_REWORK_BUILD) \
	  $(PNR) checks/route_rework.tcl

# Show the check failing on the finished top with the risers' layer rule of
# the routing stages left in
ROUTE_RULE_BUILD := build/checks/route_rework_rule
check-route-rework-rule: top-finish
	@mkdir -p $(ROUTE_RULE_BUILD)
	@if $(MAKE) --no-print-directory -o top-finish check-route-rework ECO_ROUTE_HOOK=$(ROUTE_HOOK) \
	  ROUTE_REWORK_BUILD=$(ROUTE_RULE_BUILD)/run > $(ROUTE_RULE_BUILD)/check.log 2>&1; then \
	  echo "route_rework_rule: FAIL, the check passed with the layer rule left in, see $(ROUTE_RULE_BUILD)/check.log"; exit 1; fi
	@grep -E '^route_rework: FAIL, [1-9][0-9]* of [0-9]+ nets rerouted' $(ROUTE_RULE_BUILD)/check.log \
	  || { tail -5 $(ROUTE_RULE_BUILD)/check.log; echo "route_rework_rule: FAIL, the check stopped for another reason"; exit 1; }
	@echo "route_rework_rule: PASS, the check fails with the layer rule left in"
