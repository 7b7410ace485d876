# Hand-off views

# The views of the released top, or of an ECO's top (make handoff ECO=eco2)
# in folders of their own. An ECO's top is built in build/ECO/top on the
# released tile, whose views it shares, and eco/ECO/release names the
# release that it makes.
ECO ?=
HANDOFF_BASE := 2.0
HANDOFF_RELEASE := $(if $(ECO),$(shell cat eco/$(ECO)/release 2>/dev/null || echo unknown),$(HANDOFF_BASE))
HANDOFF := build/handoff$(if $(ECO),-$(ECO))
HANDOFF_TEST := build/handoff_test$(if $(ECO),-$(ECO))
HANDOFF_WORK := $(HANDOFF_TEST)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func capture shift
HANDOFF_POWER := signoff/saf_top_power.toml
HANDOFF_STA := sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD := openroad -no_splash -threads 2 -exit

# The stages that write the routed levels and the tile's views. Leave this
# empty (make handoff HANDOFF_INPUTS=) to write the views from the routed
# levels as they stand. An ECO's top is finished by the ECO's own flow on
# the released tile.
HANDOFF_INPUTS ?= $(if $(ECO),handoff-eco-top,top-finish tile-final-views)

handoff_upper = $(shell echo $(1) | tr a-z A-Z)
HANDOFF_TOP_BUILD := $(if $(ECO),build/$(ECO)/top,$(TOP_BUILD))
TOP_FINAL := $(HANDOFF_TOP_BUILD)/6_final
TILE_FINAL := $(TILE_BUILD)/7_final
HANDOFF_SOURCE := $(if $(ECO),release $(HANDOFF_RELEASE) (ECO $(ECO) on release $(HANDOFF_BASE)),release $(HANDOFF_RELEASE))
HANDOFF_CONSTRAINTS := $(wildcard constraints/*.sdc)
HANDOFF_VIEW_ENV = env FLOW_DIR=$(CURDIR)/flow TOP_BUILD_DIR=$(CURDIR)/$(HANDOFF_TOP_BUILD) THREADS=$(HANDOFF_THREADS) \
  TILE_VIEWS=$(CURDIR)/$(TOP_TILE_VIEWS) TOP_VIEW_SDC=$(CURDIR)/constraints/saf_top_flow.sdc VIEW_HOOK=$(CURDIR)/$(VIEW_HOOK) \
  VIEW_SOURCE="$(HANDOFF_SOURCE)"
HANDOFF_SDC_ENV = env FLOW_DIR=$(CURDIR)/flow THREADS=$(HANDOFF_THREADS) CONSTRAINTS_DIR=$(CURDIR)/constraints \
  TILE_LIB=$(CURDIR)/$(TOP_TILE_VIEWS)/saf_tile_ss.lib TILE_LIB_FF=$(CURDIR)/$(TOP_TILE_VIEWS)/saf_tile_ff.lib

HANDOFF_FILES := $(HANDOFF)/saf_top.gds $(HANDOFF)/saf_top.lef $(HANDOFF)/saf_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/saf_top_$(corner).lib $(HANDOFF)/saf_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/saf_top_$(mode).sdc) \
  $(HANDOFF)/saf_top_clock_latency.rpt \
  $(HANDOFF)/saf_tile.gds $(HANDOFF)/saf_tile.lef $(HANDOFF)/saf_tile.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/saf_tile_$(corner).lib $(HANDOFF)/saf_tile_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/saf_tile_$(mode).sdc) \
  $(HANDOFF)/saf_tile_clock_latency.rpt

.PHONY: handoff handoff-files handoff-eco-top check-handoff check-handoff-faults

handoff: $(HANDOFF_INPUTS)
	@$(MAKE) --no-print-directory handoff-files

handoff-files: $(HANDOFF)/README.rst

# Finish the ECO's top by its own flow, on the released tile
handoff-eco-top: $(if $(wildcard eco/$(ECO)/spares.tcl),eco-metal-finish,eco-finish) tile-final-views
	@test -n "$(ECO)" || { echo "handoff: no ECO named (make handoff ECO=NAME)"; exit 1; }
	@for view in odb def v spef gds; do test -f $(TOP_FINAL).$$view \
	  || { echo "handoff: $(TOP_FINAL).$$view is missing, finish the top of ECO $(ECO) first"; exit 1; }; done
	@echo "handoff: top of ECO $(ECO) from $(HANDOFF_TOP_BUILD), tile from $(TILE_BUILD), views into $(HANDOFF)"

# Run one step with its log in the work folder, and show its progress lines
# $(1) log name, $(2) command
define handoff_step
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	@$(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/logs/$(1).log"; exit 1; }
	@grep -E '^(views|abstract|sdc|top_clock_latency|clock_latency): ' $(HANDOFF_WORK)/logs/$(1).log | grep -v ' derated \| plain ' || true
endef

# Layout and netlists, copied from the routed levels
$(HANDOFF)/saf_top.gds: $(TOP_FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/saf_top.v: $(TOP_FINAL).v
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/saf_tile.gds: $(TILE_FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/saf_tile.v: $(TILE_FINAL).v
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/saf_tile.lef: $(TOP_TILE_VIEWS)/saf_tile.lef
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/saf_tile_%.lib: $(TOP_TILE_VIEWS)/saf_tile_%.lib
	@mkdir -p $(HANDOFF)
	cp $< $@

# Parasitics of each corner: the kit has one set of extraction rules, so
# every corner gets the flow's one extraction
$(HANDOFF)/saf_top_%.spef: $(TOP_FINAL).spef
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/saf_tile_%.spef: $(TILE_FINAL).spef
	@mkdir -p $(HANDOFF)
	cp $< $@

# Timing views of the top, one corner a session, and its raw abstract
$(HANDOFF)/saf_top_%.lib: $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_TILE_VIEWS)/saf_tile_%.lib flow/handoff/top_views.tcl \
  flow/common/platform.tcl $(HANDOFF_CONSTRAINTS) $(VIEW_HOOK)
	$(call handoff_step,views_$*,$(HANDOFF_VIEW_ENV) CORNER=$(call handoff_upper,$*) LIB_FILE=$(CURDIR)/$@ \
	  ABSTRACT_FILE=$(CURDIR)/$(HANDOFF_WORK)/saf_top_abstract.lef $(PNR) flow/handoff/top_views.tcl)
$(HANDOFF_WORK)/saf_top_abstract.lef: $(HANDOFF)/saf_top_ss.lib
	@test -f $@ || { echo "handoff: $@ is missing, remove $< to write it again"; exit 1; }

# Supply pins at the bumps
$(HANDOFF)/saf_top.lef: $(HANDOFF_WORK)/saf_top_abstract.lef $(HANDOFF_POWER) flow/handoff/abstract_supply.tcl flow/top/settings.tcl
	$(call handoff_step,abstract,tclsh flow/handoff/abstract_supply.tcl $< $(HANDOFF_POWER) $@)

# Constraints of each mode, resolved on the routed levels
$(HANDOFF)/saf_top_%.sdc: $(TOP_FINAL).odb $(TOP_FINAL).spef $(HANDOFF_CONSTRAINTS) flow/handoff/mode_sdc.tcl flow/top/corners.tcl
	$(call handoff_step,sdc_top_$*,$(HANDOFF_SDC_ENV) LEVEL=saf_top MODE=$* OUT_FILE=$(CURDIR)/$@ DB_SOURCE="$(HANDOFF_SOURCE)" \
	  DB_FILE=$(CURDIR)/$(TOP_FINAL).odb SPEF_FILE=$(CURDIR)/$(TOP_FINAL).spef $(PNR) flow/handoff/mode_sdc.tcl)
$(HANDOFF)/saf_tile_%.sdc: $(TILE_FINAL).odb $(TILE_FINAL).spef $(HANDOFF_CONSTRAINTS) flow/handoff/mode_sdc.tcl flow/tile/corners.tcl
	$(call handoff_step,sdc_tile_$*,$(HANDOFF_SDC_ENV) LEVEL=saf_tile MODE=$* OUT_FILE=$(CURDIR)/$@ DB_SOURCE="release $(HANDOFF_BASE)" \
	  DB_FILE=$(CURDIR)/$(TILE_FINAL).odb SPEF_FILE=$(CURDIR)/$(TILE_FINAL).spef $(PNR) flow/handoff/mode_sdc.tcl)

# Clock latency of both levels at every corner, the top flat over its tiles
$(HANDOFF)/saf_top_clock_latency.rpt: $(HANDOFF)/saf_top.v $(HANDOFF)/saf_tile.v $(HANDOFF)/saf_top_ss.spef $(HANDOFF)/saf_tile_ss.spef \
  constraints/saf_top_func.sdc constraints/saf_top.sdc constraints/saf_top_scan.sdc checks/top_clock_latency.tcl checks/top_clock_latency_report.tcl
	$(call handoff_step,top_clock_latency,tclsh checks/top_clock_latency_report.tcl --sta "$(HANDOFF_STA)" \
	  --out $(HANDOFF_WORK)/top_clock_latency --report $@ --top-netlist $(HANDOFF)/saf_top.v --top-spef $(HANDOFF)/saf_top_ss.spef \
	  --tile-netlist $(HANDOFF)/saf_tile.v --tile-spef $(HANDOFF)/saf_tile_ss.spef)
$(HANDOFF)/saf_tile_clock_latency.rpt: $(HANDOFF)/saf_tile.v $(HANDOFF)/saf_tile_ss.spef constraints/saf_tile_view.sdc \
  checks/clock_latency.tcl checks/clock_latency_report.tcl
	$(call handoff_step,tile_clock_latency,tclsh checks/clock_latency_report.tcl --sta "$(HANDOFF_STA)" \
	  --out $(HANDOFF_WORK)/tile_clock_latency --report $@ --netlist $(HANDOFF)/saf_tile.v --spef $(HANDOFF)/saf_tile_ss.spef)

# List every file, with what it holds and the layouts that it came from
$(HANDOFF)/README.rst: $(HANDOFF_FILES) flow/handoff/readme.tcl
	$(call handoff_step,readme,tclsh flow/handoff/readme.tcl $(HANDOFF) $(TOP_FINAL).odb $(TILE_FINAL).odb $(HANDOFF_RELEASE) "$(ECO)" $(HANDOFF_BASE))

# Read the views back in fresh sessions and hold them to flat timing
check-handoff: handoff-files
	tclsh checks/handoff_readback.tcl --handoff $(HANDOFF) --out $(HANDOFF_TEST)/readback \
	  --sta "$(HANDOFF_STA)" --openroad "$(HANDOFF_OPENROAD)"

# Show that the readback fails on a view with a pin dropped and on one with
# an altered setup arc. It needs the routed top, so CI does not run it.
check-handoff-faults: handoff-files
	HANDOFF_STA="$(HANDOFF_STA)" HANDOFF_OPENROAD="$(HANDOFF_OPENROAD)" bash flow/handoff/readback_faults.sh $(HANDOFF) $(HANDOFF_TEST)/faults
