# Crosstalk report on both finished levels
#
# Times each finished level with the router's aim at sign-off three ways
# (plain, switching neighbours left out, switching neighbours counted) and
# tries the cures of nets that neighbours throw in a trial that is taken
# back (checks/crosstalk_report.tcl). A report, not a check: it fails only
# when it cannot run to its end. Not part of make signoff.

CROSSTALK_DIR ?= $(FINAL_CHECKS)/crosstalk
CROSSTALK_HOOK ?= tools/pnr_crosstalk_hook.tcl
CROSSTALK_THREADS := 8
CROSSTALK_TOP_NETS := bcast_riser_0_0 bcast_riser_320_1 g_tile[5].u_tile/advance g_tile[5].u_tile/rst_n \
  g_tile[5].u_tile/bcast_in[0] g_tile[2].u_tile/cfg_write
CROSSTALK_TILE_NETS := bcast_in[0] advance rst_n

# Run the report on one level and show its lines
# $(1) level, $(2) database, $(3) mission constraints, $(4) nets
define crosstalk_report
	@mkdir -p $(CROSSTALK_DIR)/$(1)
	@env FLOW_DIR=$(CURDIR)/flow THREADS=$(CROSSTALK_THREADS) TILE_LIB=$(CURDIR)/build/tile/views/saf_tile_ss.lib \
	  TILE_LIB_FF=$(CURDIR)/build/tile/views/saf_tile_ff.lib XT_LEVEL=$(1) XT_DB=$(CURDIR)/$(2) XT_SDC=$(CURDIR)/$(3) \
	  CROSSTALK_HOOK=$(CURDIR)/$(CROSSTALK_HOOK) XT_OUT=$(CURDIR)/$(CROSSTALK_DIR)/$(1) XT_NETS='$(4)' \
	  $(PNR) checks/crosstalk_report.tcl > $(CROSSTALK_DIR)/$(1)/report.log 2>&1 \
	  || { tail -5 $(CROSSTALK_DIR)/$(1)/report.log; echo "report-crosstalk: $(1) failed, see $(CROSSTALK_DIR)/$(1)/report.log"; exit 1; }
	@grep '^crosstalk_report:' $(CROSSTALK_DIR)/$(1)/report.log > $(CROSSTALK_DIR)/$(1)/report.rpt
	@grep -q '^crosstalk_report: done$$' $(CROSSTALK_DIR)/$(1)/report.rpt \
	  || { echo "report-crosstalk: $(1) ended without its last line, see $(CROSSTALK_DIR)/$(1)/report.log"; exit 1; }
	@cat $(CROSSTALK_DIR)/$(1)/report.rpt
endef

.PHONY: report-crosstalk

report-crosstalk: tile-final-views top-finish
	$(call crosstalk_report,tile,build/tile/7_final.odb,constraints/saf_tile_func.sdc,$(CROSSTALK_TILE_NETS))
	$(call crosstalk_report,top,$(FINAL_TOP_BUILD)/6_final.odb,constraints/saf_top_func.sdc,$(CROSSTALK_TOP_NETS))
