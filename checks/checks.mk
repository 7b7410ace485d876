# Project checks

include tools/checks.mk

CHECKS_BUILD := build/checks
CHECK_SEED := 1
CHECK_TOOL = tclsh checks

# Netlists and layouts that the checks read
TILE_SYNTH_NETLIST := build/synth/saf_tile/synth.v
TOP_SYNTH_NETLIST := build/synth/saf_top/synth.v
TILE_PLACED_NETLIST := build/tile/4_place.v
SLVT_INPUTS := $(TILE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST) build/tile/4_place.def build/top/3_place.def
SLVT_FINAL_INPUTS := build/tile/final.def build/top/final.def

.PHONY: checks check-reset-x check-slvt check-slvt-final check-scan-tile checks-test

checks: check-reset-x check-slvt check-scan-tile

# Reset from unknown on RTL, on the top's netlist with tile RTL, and on both netlists
check-reset-x: synth-tile synth-top
	$(CHECK_TOOL)/reset_x_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/reset_x/rtl
	$(CHECK_TOOL)/reset_x_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/reset_x/top_netlist \
	  --top $(TOP_SYNTH_NETLIST)
	$(CHECK_TOOL)/reset_x_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/reset_x/netlists \
	  --top $(TOP_SYNTH_NETLIST) --tile $(TILE_SYNTH_NETLIST)

# SLVT share of every synthesized and placed level
check-slvt: synth-tile synth-top tile-place top-place
	$(CHECK_TOOL)/slvt_share.tcl $(SLVT_INPUTS)

check-slvt-final:
	$(CHECK_TOOL)/slvt_share.tcl $(SLVT_FINAL_INPUTS)

# Shift through every chain of the placed tile
check-scan-tile: tile-place
	$(CHECK_TOOL)/scan_shift_check.tcl --sim $(CHECK_SIM) --seed $(CHECK_SEED) --out $(CHECKS_BUILD)/scan_shift/tile \
	  --netlists $(TILE_PLACED_NETLIST) --top saf_tile

# Show that each check fails on its bad inputs
checks-test: tile-place
	CHECK_SIM=$(CHECK_SIM) tests/faults/run_faults.sh
