# Project checks

include tools/checks.mk

CHECKS_BUILD := build/checks
CHECK_SEED := 1
CHECK_TOOL = tclsh checks

# Routed top of the release, or of an ECO (make check-flat-timing ECO=eco1).
# An ECO's top is built in build/ECO/top over the released tile, and the
# checks of it write to folders of their own beside the released ones.
ECO ?=
FINAL_TOP_BUILD := $(if $(ECO),build/$(ECO)/top,build/top)
FINAL_SUFFIX := $(if $(ECO),-$(ECO))
FINAL_CHECKS := $(CHECKS_BUILD)$(FINAL_SUFFIX)

# Netlists and layouts that the checks read
TILE_SYNTH_NETLIST := build/synth/saf_tile/synth.v
TOP_SYNTH_NETLIST := build/synth/saf_top/synth.v
TILE_PLACED_NETLIST := build/tile/4_place.v
SLVT_INPUTS := $(TILE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST) build/tile/4_place.def build/top/3_place.def
SLVT_FINAL_INPUTS := build/tile/7_final.def $(FINAL_TOP_BUILD)/6_final.def

# Routed netlists and parasitics of both levels
FLAT_TOP_NETLIST := $(FINAL_TOP_BUILD)/6_final.v
FLAT_TOP_SPEF := $(FINAL_TOP_BUILD)/6_final.spef
FLAT_TILE_NETLIST := build/tile/7_final.v
FLAT_TILE_SPEF := build/tile/7_final.spef
FLAT_STA := sta -no_splash -threads 2 -exit

# Netlists and estimated parasitics written from the placed DEFs
PLACED_VIEWS := $(CHECKS_BUILD)/placed_views
PLACED_VIEW_TOOL := openroad -no_splash -threads 2 -exit

.PHONY: checks check-reset-x check-reset-x-placed check-reset-x-final check-slvt check-slvt-final check-scan-tile check-scan-top-placed check-scan-final check-flat-timing check-flat-timing-placed \
  check-clock-latency check-clock-latency-placed checks-test

checks: check-reset-x check-reset-x-placed check-slvt check-scan-tile check-scan-top-placed

# Reset from unknown on RTL, on the top's netlist with tile RTL, and on both netlists
check-reset-x: synth-tile synth-top
	$(CHECK_TOOL)/reset_x_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/reset_x/rtl
	$(CHECK_TOOL)/reset_x_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/reset_x/top_netlist \
	  --top $(TOP_SYNTH_NETLIST)
	$(CHECK_TOOL)/reset_x_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/reset_x/netlists \
	  --top $(TOP_SYNTH_NETLIST) --tile $(TILE_SYNTH_NETLIST)

check-reset-x-placed: $(PLACED_VIEWS)/saf_top.v tile-place
	$(CHECK_TOOL)/reset_x_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/reset_x/placed \
	  --top $(PLACED_VIEWS)/saf_top.v --tile $(TILE_PLACED_NETLIST)

check-reset-x-final:
	$(CHECK_TOOL)/reset_x_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(FINAL_CHECKS)/reset_x/final \
	  --top $(FLAT_TOP_NETLIST) --tile $(FLAT_TILE_NETLIST)

# SLVT share of every synthesized and placed level
check-slvt: synth-tile synth-top tile-place top-place
	$(CHECK_TOOL)/slvt_share.tcl $(SLVT_INPUTS)

check-slvt-final:
	$(CHECK_TOOL)/slvt_share.tcl $(SLVT_FINAL_INPUTS)

# Shift through every chain of the placed tile
check-scan-tile: tile-place
	$(CHECK_TOOL)/scan_shift_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/scan_shift/tile \
	  --netlists $(TILE_PLACED_NETLIST) --top saf_tile

# Shift through every chain of the placed top, through the placed tiles
check-scan-top-placed: $(PLACED_VIEWS)/saf_top.v tile-place
	$(CHECK_TOOL)/scan_shift_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/scan_shift/top_placed \
	  --netlists "$(PLACED_VIEWS)/saf_top.v $(TILE_PLACED_NETLIST)" --top saf_top

# Shift through every chain of the routed tile, and of the routed top through it
check-scan-final:
	$(CHECK_TOOL)/scan_shift_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(FINAL_CHECKS)/scan_shift/tile_final \
	  --netlists $(FLAT_TILE_NETLIST) --top saf_tile
	$(CHECK_TOOL)/scan_shift_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(FINAL_CHECKS)/scan_shift/top_final \
	  --netlists "$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST)" --top saf_top

# Flat timing of both routed levels, each with its own parasitics

check-flat-timing:
	$(CHECK_TOOL)/flat_timing_check.tcl --sta "$(FLAT_STA)" --out $(FINAL_CHECKS)/flat_timing/final \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF)

# Write the placed levels' views
$(PLACED_VIEWS)/saf_tile.v: build/tile/4_place.def checks/placed_views.tcl
	VIEW_DEF=build/tile/4_place.def VIEW_NETLIST=$@ VIEW_SPEF=$(PLACED_VIEWS)/saf_tile.spef \
	  $(PLACED_VIEW_TOOL) checks/placed_views.tcl

$(PLACED_VIEWS)/saf_top.v: build/top/3_place.def $(TOP_TILE_VIEWS)/saf_tile.lef $(TOP_TILE_VIEWS)/saf_tile_ss.lib checks/placed_views.tcl
	VIEW_DEF=build/top/3_place.def VIEW_LEFS=$(TOP_TILE_VIEWS)/saf_tile.lef VIEW_LIBS=$(TOP_TILE_VIEWS)/saf_tile_ss.lib \
	  VIEW_NETLIST=$@ VIEW_SPEF=$(PLACED_VIEWS)/saf_top.spef $(PLACED_VIEW_TOOL) checks/placed_views.tcl

# Flat timing of both placed levels, with wires estimated from placement and ideal clocks
check-flat-timing-placed: $(PLACED_VIEWS)/saf_tile.v $(PLACED_VIEWS)/saf_top.v
	$(CHECK_TOOL)/flat_timing_check.tcl --sta "$(FLAT_STA)" --out $(CHECKS_BUILD)/flat_timing/placed --clocks ideal \
	  --top-netlist $(PLACED_VIEWS)/saf_top.v --top-spef $(PLACED_VIEWS)/saf_top.spef \
	  --tile-netlist $(PLACED_VIEWS)/saf_tile.v --tile-spef $(PLACED_VIEWS)/saf_tile.spef

# Clock insertion delay of the routed tile at SS, TT and FF, for balancing the top.
# An ECO leaves the tile as released, so with ECO set this reads the same tile.
check-clock-latency:
	$(CHECK_TOOL)/clock_latency_report.tcl --sta "$(FLAT_STA)" --out $(FINAL_CHECKS)/clock_latency/final \
	  --netlist $(FLAT_TILE_NETLIST) --spef $(FLAT_TILE_SPEF) \
	  --report $(FINAL_CHECKS)/clock_latency/final/saf_tile_clock_latency.rpt

check-clock-latency-placed: $(PLACED_VIEWS)/saf_tile.v
	$(CHECK_TOOL)/clock_latency_report.tcl --sta "$(FLAT_STA)" --out $(CHECKS_BUILD)/clock_latency/placed \
	  --netlist $(PLACED_VIEWS)/saf_tile.v --spef $(PLACED_VIEWS)/saf_tile.spef \
	  --report $(CHECKS_BUILD)/clock_latency/placed/saf_tile_clock_latency.rpt

# Show that each check fails on its bad inputs
checks-test: tile-place tile-finish
	CHECK_SIM=$(CHECK_SIM) tests/faults/run_faults.sh

# Worst setup and hold slack of each port group of the routed top, flat over
# the routed tiles, at SS and FF (a report, without a verdict)
.PHONY: report-port-slack
report-port-slack:
	@mkdir -p $(FINAL_CHECKS)/port_slack
	for corner in SS FF; do \
	  PORT_CORNER=$$corner PORT_TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PORT_TILE_NETLIST=$(FLAT_TILE_NETLIST) PORT_TILE_SPEF=$(FLAT_TILE_SPEF) PORT_SDC=constraints/saf_top_func.sdc \
	  PORT_REPORT=$(FINAL_CHECKS)/port_slack/$$corner.rpt $(FLAT_STA) checks/port_slack_report.tcl \
	    > $(FINAL_CHECKS)/port_slack/$$corner.log 2>&1 || { tail -5 $(FINAL_CHECKS)/port_slack/$$corner.log; exit 1; }; \
	  grep '^port_slack' $(FINAL_CHECKS)/port_slack/$$corner.log; \
	done

# Worst setup and hold through the pins and spare cells of a metal-only
# change, on the released top and on the ECO's, at SS and FF (a report)
.PHONY: report-eco-paths
report-eco-paths:
	@test -n "$(ECO)" || { echo "report-eco-paths: no ECO named"; exit 1; }
	@mkdir -p build/$(ECO)/reports/eco_paths
	@for corner in SS FF; do for level in released:build/top eco:build/$(ECO)/top; do \
	  name=$${level%%:*}; dir=$${level#*:}; lower=$$(echo $$corner | tr A-Z a-z); \
	  ECO_CORNER=$$corner ECO_TOP_NETLIST=$$dir/6_final.v ECO_TOP_SPEF=$$dir/6_final.spef \
	  ECO_TILE_VIEW=build/tile/views/saf_tile_$$lower.lib ECO_SPARES_REPORT=build/$(ECO)/top/reports/2_spares.rpt \
	  ECO_SDC=constraints/saf_top_func.sdc ECO_PATH_REPORT=build/$(ECO)/reports/eco_paths/$${name}_$$corner.rpt \
	  $(FLAT_STA) checks/eco_path_report.tcl > build/$(ECO)/reports/eco_paths/$${name}_$$corner.log 2>&1 \
	  || { tail -5 build/$(ECO)/reports/eco_paths/$${name}_$$corner.log; exit 1; }; \
	  grep '^eco_paths' build/$(ECO)/reports/eco_paths/$${name}_$$corner.log; done; done

# Mask layers of an ECO's routed top against the released top's (make
# check-mask-diff ECO=NAME), one row per layer and datatype
MASK_DIFF_OLD ?= build/top/6_final.gds
MASK_DIFF_NEW ?= build/$(ECO)/top/6_final.gds
MASK_DIFF_REPORT ?= build/$(ECO)/reports/mask_diff.rpt
.PHONY: check-mask-diff
check-mask-diff:
	@test -n "$(ECO)" || { echo "mask_diff: FAIL, no ECO named (make check-mask-diff ECO=NAME)"; exit 1; }
	$(PYTHON_EXE) checks/mask_diff.py --old $(MASK_DIFF_OLD) --new $(MASK_DIFF_NEW) --top saf_top --out $(MASK_DIFF_REPORT)
