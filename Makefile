# Dinghy-SAF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
STAGE := tclsh flow/stage.tcl

# Installed flow platform and Python with the layout module
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_CORES := 6

TILE_DESIGN ?= designs/saf_tile.json
TOP_DESIGN ?= designs/saf_top.json
TILE_SOURCES = $(shell tclsh flow/design_files.tcl $(TILE_DESIGN))
TOP_SOURCES = $(shell tclsh flow/design_files.tcl $(TOP_DESIGN))
TILE_SYNTH := build/synth/saf_tile
TILE_PLACED := build/synth/saf_tile_placed
TOP_SYNTH := build/synth/saf_top

# Targets that CI runs, added to by the layout makefiles
TEST_TARGETS := validate bench-tile bench-top synth-tile synth-top equiv-tile equiv-top early-tile early-top

include tools/tools.mk
-include flow/tile/tile.mk
-include flow/top/top.mk
-include flow/tile/backend.mk
include checks/checks.mk
-include flow/handoff/handoff.mk
include flow/eco/eco.mk
include checks/hold_report.mk
include checks/crosstalk_report.mk
include checks/flat_reports.mk

TEST_TARGETS += equiv-tile-placed check-reset-x check-scan-tile checks-test

.PHONY: test validate bench-tile bench-top synth-tile synth-top equiv-tile equiv-top equiv-tile-placed early-tile early-top
.PHONY: signoff signoff-tile signoff-top signoff-checks handoff

# The bench targets run side by side with the rest
TEST_PARALLEL := bench-tile bench-top

test:
	TEST_PARALLEL="$(TEST_PARALLEL)" bash checks/test_suite.sh $(TEST_TARGETS)

validate:
	signoff validate signoff/saf_tile.toml
	signoff validate signoff/saf_top.toml

bench-tile:
	signoff run signoff/saf_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/saf_tile

bench-top:
	signoff run signoff/saf_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/saf_top

# Synthesize each level, then count its cells
synth-tile:
	@mkdir -p $(TILE_SYNTH)
	@$(STAGE) $(TILE_SYNTH)/synth.hash "$(TILE_DESIGN) $(TILE_SOURCES) constraints tools/synth.tcl" "$(TILE_SYNTH)/synth.v $(TILE_SYNTH)/ref.v" \
	  sh -c '$(SYNTH) -top saf_tile -out $(TILE_SYNTH) -sdc constraints/saf_tile_func.sdc -reset rst_n -clock clk -- $(TILE_SOURCES) > $(TILE_SYNTH)/synth.log 2>&1' \
	  || { tail -40 $(TILE_SYNTH)/synth.log; echo "synth-tile failed, see $(TILE_SYNTH)/synth.log"; exit 1; }
	@grep -E '^(synth:|cells|registers|area|worst slack|total negative)|$(SYNTH_LOG_MESSAGES)' $(TILE_SYNTH)/synth.log
	tclsh flow/cell_report.tcl $(TILE_SYNTH)/synth.v $(TILE_SYNTH)/counts.rpt

synth-top:
	@mkdir -p $(TOP_SYNTH)
	@$(STAGE) $(TOP_SYNTH)/synth.hash "$(TOP_DESIGN) $(TOP_SOURCES) constraints tools/synth.tcl" "$(TOP_SYNTH)/synth.v" \
	  sh -c '$(SYNTH) -top saf_top -out $(TOP_SYNTH) -sdc constraints/saf_top_func.sdc -reset rst_n -reset presetn -clock clk -clock pclk \
	  -blackbox saf_tile -liberty $(LIB_DIR)/fakeram_256x64.lib -- $(TOP_SOURCES) > $(TOP_SYNTH)/synth.log 2>&1' \
	  || { tail -40 $(TOP_SYNTH)/synth.log; echo "synth-top failed, see $(TOP_SYNTH)/synth.log"; exit 1; }
	@grep -E '^(synth:|cells|registers|area|worst slack|total negative)|$(SYNTH_LOG_MESSAGES)' $(TOP_SYNTH)/synth.log
	tclsh flow/cell_report.tcl $(TOP_SYNTH)/synth.v $(TOP_SYNTH)/counts.rpt

# Prove each level's netlist equal to its RTL
equiv-tile: synth-tile
	@$(STAGE) $(TILE_SYNTH)/equiv.hash "$(TILE_SYNTH)/synth.v $(TILE_SYNTH)/ref.v $(TILE_SYNTH)/equiv.yaml" "$(TILE_SYNTH)/equiv.json" \
	  sh -c 'cd $$(realpath $(dir $(TILE_SYNTH))) && $(EQUIV) $(notdir $(TILE_SYNTH))/equiv.yaml > $(notdir $(TILE_SYNTH))/equiv.out 2>&1' \
	  || { tail -20 $(TILE_SYNTH)/equiv.out; echo "equiv-tile failed, see $(TILE_SYNTH)/equiv.out"; exit 1; }
	@grep -h Verdict $(TILE_SYNTH)/equiv.out

equiv-top: synth-top
	@$(STAGE) $(TOP_SYNTH)/equiv.hash "$(TOP_SYNTH)/synth.v $(TOP_SYNTH)/ref.v $(TOP_SYNTH)/equiv.yaml" "$(TOP_SYNTH)/equiv.json" \
	  sh -c 'cd $$(realpath $(dir $(TOP_SYNTH))) && $(EQUIV) $(notdir $(TOP_SYNTH))/equiv.yaml > $(notdir $(TOP_SYNTH))/equiv.out 2>&1' \
	  || { tail -20 $(TOP_SYNTH)/equiv.out; echo "equiv-top failed, see $(TOP_SYNTH)/equiv.out"; exit 1; }
	@grep -h Verdict $(TOP_SYNTH)/equiv.out

# Prove the placed tile, with its scan chains, equal to its RTL in mission mode
equiv-tile-placed: tile-place
	@mkdir -p $(TILE_PLACED)
	@$(STAGE) $(TILE_PLACED)/equiv.hash "$(TILE_DESIGN) $(TILE_SOURCES) build/tile/4_place.v tools/equiv_layout.tcl" "$(TILE_PLACED)/equiv.json" \
	  sh -c '$(EQUIV_LAYOUT) -top saf_tile -out $(TILE_PLACED) -netlist build/tile/4_place.v -clock clk -remove scan_out -- $(TILE_SOURCES) \
	  > $(TILE_PLACED)/job.log 2>&1 && cd $$(realpath $(dir $(TILE_PLACED))) && $(EQUIV) $(notdir $(TILE_PLACED))/equiv.yaml > $(notdir $(TILE_PLACED))/equiv.out 2>&1' \
	  || { tail -20 $(TILE_PLACED)/job.log $(TILE_PLACED)/equiv.out; echo "equiv-tile-placed failed, see $(TILE_PLACED)"; exit 1; }
	@grep -h Verdict $(TILE_PLACED)/equiv.out

# Hold each level's constraints to its limits on the synthesized netlist
early-tile: synth-tile
	signoff run signoff/saf_tile.toml --early $(TILE_SYNTH)/synth.v -j $(SIGNOFF_CORES) --out $(TILE_SYNTH)/early

early-top: synth-top
	signoff run signoff/saf_top.toml --early $(TOP_SYNTH)/synth.v -j $(SIGNOFF_CORES) --out $(TOP_SYNTH)/early

# Sign off each level, the tile first because the top reads its views.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures. The project's own checks read only the routed levels, so
# make -j2 runs them beside the top's sign-off.
SIGNOFF_FLAGS ?=
signoff: signoff-tile signoff-top signoff-checks

signoff-tile: tile-layout tile-final-views
	signoff run signoff/saf_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/tile/signoff-full

signoff-top: signoff-tile top-layout top-finish top-start
	signoff run signoff/saf_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Run the project's own checks on both routed levels, the top's arrivals
# against the tile's budgets and a detailed route of the finished top with
# nothing to do among them
signoff-checks: tile-finish tile-final-views top-finish
	$(MAKE) check-reset-x-final check-slvt-final check-scan-final check-flat-timing check-clock-latency \
	  check-tile-budgets check-route-rework
