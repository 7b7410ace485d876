# Flat timing reports over both routed levels

FLAT_REPORTS := build/flat_reports$(FINAL_SUFFIX)
FLAT_REPORT_STA := sta -no_splash -threads 4 -exit
FLAT_TOP_DEF := $(FINAL_TOP_BUILD)/6_final.def
FLAT_TILE_DEF := build/tile/7_final.def
TILE_VIEWS := build/tile/views

.PHONY: report-enable-path report-scan-paths

# Enable path from the valid_q copies to every clock gate, func mode
report-enable-path:
	tclsh checks/enable_path_report.tcl --sta "$(FLAT_REPORT_STA)" --out $(FLAT_REPORTS)/enable_path \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) --top-def $(FLAT_TOP_DEF) \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --tile-def $(FLAT_TILE_DEF)

# Scan enable tree and tile-boundary scan paths, shift mode, flat and over the tile views
report-scan-paths:
	tclsh checks/scan_path_report.tcl --sta "$(FLAT_REPORT_STA)" --out $(FLAT_REPORTS)/scan_paths \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --tile-views $(TILE_VIEWS)
