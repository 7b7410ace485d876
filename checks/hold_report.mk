# Hold repair report

HOLD_REPORT_DIR ?= $(FINAL_CHECKS)/hold_repair
HOLD_REPORT_TOOL ?= openroad -no_splash -threads 2 -exit
export HOLD_REPORT_TOOL
HOLD_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Routed layouts, and the tile's clock tree before hold repair
HOLD_TILE_DEF ?= build/tile/7_final.def
HOLD_TILE_SPEF ?= build/tile/7_final.spef
HOLD_TOP_DEF ?= $(FINAL_TOP_BUILD)/6_final.def
HOLD_TOP_SPEF ?= $(FINAL_TOP_BUILD)/6_final.spef
HOLD_TILE_VIEWS ?= build/tile/views
HOLD_PREREPAIR_DEF ?= build/tile/5_prehold.def

# Register groups by instance name, after the RTL's module instances
HOLD_TILE_GROUPS := interchangers {u_ingress.g_bank* u_egress.g_bank*} settings {u_settings.g_bank*}
HOLD_TOP_GROUPS := tile_inputs {g_tile*} link {u_link.*} trunks {u_trunk_*} memory {u_memory.*} sequencer {u_sequencer.*}

# Run the report on one layout and show its lines
# $(1) name, $(2) label, $(3) settings
define hold_report
	@mkdir -p $(HOLD_REPORT_DIR)
	@env HOLD_LABEL="$(2)" HOLD_REPORT=$(HOLD_REPORT_DIR)/$(1).rpt $(3) $(HOLD_REPORT_TOOL) checks/hold_repair_report.tcl \
	  > $(HOLD_REPORT_DIR)/$(1).log 2>&1 || { tail -5 $(HOLD_REPORT_DIR)/$(1).log; exit 1; }
	@cat $(HOLD_REPORT_DIR)/$(1).rpt
endef

.PHONY: report-hold-repair report-hold-prerepair

# Hold buffers of the routed tile and top by endpoint group, at FF
report-hold-repair:
	$(call hold_report,tile,routed tile ($(HOLD_TILE_DEF)),HOLD_DEF=$(HOLD_TILE_DEF) HOLD_SPEF=$(HOLD_TILE_SPEF) \
	  HOLD_SDC=constraints/saf_tile_flow.sdc HOLD_GROUPS='$(HOLD_TILE_GROUPS)')
	$(call hold_report,top,routed top ($(HOLD_TOP_DEF)),HOLD_DEF=$(HOLD_TOP_DEF) HOLD_SPEF=$(HOLD_TOP_SPEF) \
	  HOLD_SDC=constraints/saf_top_flow.sdc HOLD_GROUPS='$(HOLD_TOP_GROUPS)' \
	  HOLD_LEFS="$(HOLD_PLATFORM)/lef/fakeram_256x64.lef $(HOLD_TILE_VIEWS)/saf_tile.lef" \
	  HOLD_LIBS="$(HOLD_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(HOLD_TILE_VIEWS)/saf_tile_ff.lib")

# Hold slack of the tile's clock tree before hold repair, with wires estimated from placement.
# The top writes no layout between its clock tree and its hold repair, so
# only the tile is reported. An ECO leaves the tile as released, so with ECO
# set this is the released tile's report again, in the ECO's folder.
report-hold-prerepair:
	$(call hold_report,tile_prerepair,tile before hold repair ($(HOLD_PREREPAIR_DEF)),HOLD_DEF=$(HOLD_PREREPAIR_DEF) \
	  HOLD_SELECT=margin HOLD_SDC=constraints/saf_tile_flow.sdc HOLD_GROUPS='$(HOLD_TILE_GROUPS)')

# First registers of the input ports and the tiles' input arrivals
INPUT_HOLD_DIR ?= $(FINAL_CHECKS)/input_hold
INPUT_HOLD_TOOL ?= openroad -no_splash -threads 4 -exit
INPUT_HOLD_GROUPS := lane_data {lane_data*} lane_control {lane_frame lane_valid} trigger {trig} \
  apb {psel penable pwrite paddr* pwdata* pstrb* pprot*}
INPUT_HOLD_TILE_GROUPS := lane_data {lane_data*} lane_frame {lane_frame} swap {swap} advance {advance} rst_n {rst_n} \
  bcast_in {bcast_in*} cfg {cfg_*}
INPUT_HOLD_SDC ?= constraints/saf_top_func.sdc

.PHONY: report-input-hold report-tile-arrivals

# Hold of the top's first registers at FF with their setup at SS, and the tile's at FF
report-input-hold:
	@mkdir -p $(INPUT_HOLD_DIR)
	@for corner in FF SS; do \
	  env INPUT_HOLD_CORNER=$$corner INPUT_HOLD_NETLIST=$(FLAT_TOP_NETLIST) INPUT_HOLD_SPEF=$(FLAT_TOP_SPEF) \
	    INPUT_HOLD_SDC=$(INPUT_HOLD_SDC) INPUT_HOLD_GROUPS='$(INPUT_HOLD_GROUPS)' \
	    INPUT_HOLD_LEFS="$(HOLD_PLATFORM)/lef/fakeram_256x64.lef $(HOLD_TILE_VIEWS)/saf_tile.lef" \
	    INPUT_HOLD_LIBS="$(HOLD_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(HOLD_TILE_VIEWS)/saf_tile_$$(echo $$corner | tr A-Z a-z).lib" \
	    INPUT_HOLD_REPORT=$(INPUT_HOLD_DIR)/$$corner.rpt INPUT_HOLD_DETAIL=$(INPUT_HOLD_DIR)/$$corner.csv \
	    $(INPUT_HOLD_TOOL) checks/input_hold_report.tcl > $(INPUT_HOLD_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(INPUT_HOLD_DIR)/$$corner.log; exit 1; }; \
	  cat $(INPUT_HOLD_DIR)/$$corner.rpt; \
	done
	@env INPUT_HOLD_TOP=saf_tile INPUT_HOLD_CORNER=FF INPUT_HOLD_NETLIST=$(FLAT_TILE_NETLIST) INPUT_HOLD_SPEF=$(FLAT_TILE_SPEF) \
	  INPUT_HOLD_SDC=constraints/saf_tile_func.sdc INPUT_HOLD_GROUPS='$(INPUT_HOLD_TILE_GROUPS)' \
	  INPUT_HOLD_REPORT=$(INPUT_HOLD_DIR)/tile_FF.rpt INPUT_HOLD_DETAIL=$(INPUT_HOLD_DIR)/tile_FF.csv \
	  $(INPUT_HOLD_TOOL) checks/input_hold_report.tcl > $(INPUT_HOLD_DIR)/tile_FF.log 2>&1 \
	  || { tail -5 $(INPUT_HOLD_DIR)/tile_FF.log; exit 1; }
	@cat $(INPUT_HOLD_DIR)/tile_FF.rpt

# Tile pins of the routed top, against each tile's own clock reference
TILE_ARRIVAL_GROUPS := lane_data {lane_data*} lane_frame {lane_frame} swap {swap} advance {advance} rst_n {rst_n} \
  bcast_in {bcast_in*} cfg_data {cfg_data*} cfg_slot {cfg_slot*} cfg_write {cfg_write} scan_in {scan_in*} scan_en {scan_en} \
  bcast_out {bcast_out*} sum_data {sum_data*} sum_frame {sum_frame} sum_valid {sum_valid}
TILE_ARRIVAL_SDC ?= constraints/saf_top_flow.sdc
TILE_ARRIVAL_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
TILE_ARRIVAL_TOP_SPEF ?= $(FLAT_TOP_SPEF)
TILE_ARRIVAL_TILE_NETLIST ?= $(FLAT_TILE_NETLIST)
TILE_ARRIVAL_TILE_SPEF ?= $(FLAT_TILE_SPEF)
TILE_ARRIVAL_VIEWS ?= $(HOLD_TILE_VIEWS)
TILE_ARRIVAL_DIR ?= $(INPUT_HOLD_DIR)

# Run the report at one corner, top step then tile step
# $(1) corner, $(2) folder
define tile_arrivals
	@mkdir -p $(2)
	@lib=$$(echo $(1) | tr A-Z a-z); \
	for step in top tile; do \
	  env TILE_ARRIVAL_CORNER=$(1) TILE_ARRIVAL_STEP=$$step TILE_ARRIVAL_GROUPS='$(TILE_ARRIVAL_GROUPS)' \
	    TILE_ARRIVAL_TOP_NETLIST=$(TILE_ARRIVAL_TOP_NETLIST) TILE_ARRIVAL_TOP_SPEF=$(TILE_ARRIVAL_TOP_SPEF) TILE_ARRIVAL_SDC=$(TILE_ARRIVAL_SDC) \
	    TILE_ARRIVAL_LEFS="$(HOLD_PLATFORM)/lef/fakeram_256x64.lef $(TILE_ARRIVAL_VIEWS)/saf_tile.lef" \
	    TILE_ARRIVAL_LIBS="$(HOLD_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TILE_ARRIVAL_VIEWS)/saf_tile_$$lib.lib" \
	    TILE_ARRIVAL_TILE_NETLIST=$(TILE_ARRIVAL_TILE_NETLIST) TILE_ARRIVAL_TILE_SPEF=$(TILE_ARRIVAL_TILE_SPEF) \
	    TILE_ARRIVAL_TILE_SDC=constraints/saf_tile_view.sdc \
	    TILE_ARRIVAL_MEASURED=$(2)/tile_pins_$(1).tcl TILE_ARRIVAL_REPORT=$(2)/tile_arrivals_$(1).rpt \
	    $(INPUT_HOLD_TOOL) checks/tile_arrival_report.tcl > $(2)/tile_arrivals_$(1)_$$step.log 2>&1 \
	    || { tail -5 $(2)/tile_arrivals_$(1)_$$step.log; exit 1; }; \
	done
endef

# Earliest arrivals at FF for the hold side, latest at SS for the setup side
report-tile-arrivals:
	$(call tile_arrivals,FF,$(TILE_ARRIVAL_DIR))
	@cat $(TILE_ARRIVAL_DIR)/tile_arrivals_FF.rpt
	$(call tile_arrivals,SS,$(TILE_ARRIVAL_DIR))
	@cat $(TILE_ARRIVAL_DIR)/tile_arrivals_SS.rpt

# Tile port budgets
BUDGET_MARGINS := constraints/budget_margins.tsv
BUDGET_SDC := constraints/saf_tile_budgets.sdc
BUDGET_PORTS := signoff/saf_tile.ports.toml
BUDGET_COPIES := constraints/budgets
BUDGET_DIR := $(CHECKS_BUILD)/budgets
BUDGET_TOP ?=
BUDGET_TILE ?= build/tile
BUDGET_ARRIVALS ?= $(if $(BUDGET_TOP),$(BUDGET_DIR),$(BUDGET_COPIES))
BUDGET_CHECK_DIR := $(FINAL_CHECKS)/tile_budgets

.PHONY: budget-arrivals derive-budgets check-tile-budgets

# Arrival reports of a named routed top and its tile (folders holding 6_final.v
# and .spef, and 7_final.v, .spef and views/)
budget-arrivals:
	@test -n "$(BUDGET_TOP)" || { echo "budget-arrivals: FAIL, no BUDGET_TOP named"; exit 1; }
	@$(MAKE) --no-print-directory report-tile-arrivals TILE_ARRIVAL_DIR=$(BUDGET_DIR) \
	  TILE_ARRIVAL_TOP_NETLIST=$(BUDGET_TOP)/6_final.v TILE_ARRIVAL_TOP_SPEF=$(BUDGET_TOP)/6_final.spef \
	  TILE_ARRIVAL_TILE_NETLIST=$(BUDGET_TILE)/7_final.v TILE_ARRIVAL_TILE_SPEF=$(BUDGET_TILE)/7_final.spef \
	  TILE_ARRIVAL_VIEWS=$(BUDGET_TILE)/views

# Write the tile's budget constraints and port entries, from a named top's
# reports (make derive-budgets BUDGET_TOP=... BUDGET_TILE=...) or else from
# the committed copies
derive-budgets: $(if $(BUDGET_TOP),budget-arrivals)
	python3 checks/tile_budgets.py derive --ss $(BUDGET_ARRIVALS)/tile_arrivals_SS.rpt --ff $(BUDGET_ARRIVALS)/tile_arrivals_FF.rpt \
	  --margins $(BUDGET_MARGINS) --sdc $(BUDGET_SDC) --ports $(BUDGET_PORTS) --copies $(BUDGET_COPIES)

# Hold the routed top's arrivals at every tile to the budgets that the tile
# was signed off with
check-tile-budgets:
	$(call tile_arrivals,FF,$(BUDGET_CHECK_DIR))
	$(call tile_arrivals,SS,$(BUDGET_CHECK_DIR))
	python3 checks/tile_budgets.py check --ss $(BUDGET_CHECK_DIR)/tile_arrivals_SS.rpt \
	  --ff $(BUDGET_CHECK_DIR)/tile_arrivals_FF.rpt --budgets $(BUDGET_SDC)
