# Hold repair report

HOLD_REPORT_DIR ?= $(FINAL_CHECKS)/hold_repair
HOLD_REPORT_TOOL ?= openroad -no_splash -threads 2 -exit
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
