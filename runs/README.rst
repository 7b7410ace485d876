Runs
====

Each run that decided something is listed here, failed ones too. Setup
slack is at SS and hold slack at FF, in the ``func`` mode, with 30 ps and
10 ps of uncertainty and 5% derates. Runs before the clock tree use ideal
clocks, so their hold figures mean little. Area is the cell count without
taps and fill, and the utilization where it was measured. The records beside
this table give the cause and fix of the runs that changed the design.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - synth-1
     - 780330b
     - tile
     - synthesis
     - +164, estimate
     - 0
     - 
     - 
     - 
     - 9,308 cells, 1,982.7 um2
   * - synth-1
     - 780330b
     - top
     - synthesis
     - +43, estimate
     - 0
     - 
     - 
     - 
     - 6,708 cells and 31 macros
   * - crossings-1
     - 6fda6d2
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - crossings 11 of 12
   * - crossings-2
     - 2a5ab7c
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - crossings 12 of 12
   * - mutants-1
     - dfbf9f5
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - no mutant run passed
   * - tile-place-1
     - 63f10cd
     - tile
     - placement
     - +73.9
     - 0
     - -2.3
     - none
     - 
     - 60% of 80.19 x 53.46 um
   * - tile-place-2
     - f5a9f45
     - tile
     - placement
     - +128.5
     - 0
     - -2.8
     - none
     - 
     - 10,953 cells, 60.4%
   * - top-place-1
     - 3d42d33
     - top
     - placement
     - -257
     - -16.0
     - 
     - none
     - 
     - 27,623 cells, 46.5% SLVT
   * - top-place-2
     - ecda130
     - top
     - placement
     - met
     - 0
     - 
     - none
     - 
     - 16,925 cells, 11.8% SLVT
   * - tile-route-1
     - fe20e84
     - tile
     - routed, GDS
     - +34
     - 0
     - +4.8
     - none
     - 0
     - 16,011 cells, 70.9%
   * - tile-signoff-1
     - fe20e84
     - tile
     - sign-off, FAIL
     - +65.7
     - 0
     - +5.6
     - 
     - 0
     - gate-level runs failed
   * - tile-signoff-2
     - 036d8d6
     - tile
     - sign-off, PASS
     - +65.7
     - 0
     - +5.6
     - 
     - 0
     - 16,011 cells, 70.9%
   * - top-cts-1
     - 4fbb3a2
     - top
     - clock tree
     - +42
     - 0
     - +6.6
     - 
     - 
     - 20,182 cells, 8.4% SLVT
   * - top-groute-1
     - cb25af9
     - top
     - global route
     - -33
     - 
     - +0.2
     - 10 tracks
     - 
     - 22,722 cells
   * - top-route-1
     - a4656db
     - top
     - routed, GDS
     - +16.9
     - 0
     - +6.4
     - 
     - 0
     - 22,842 cells, 9.4% SLVT
   * - flat-1
     - 62ee001
     - both
     - routed, flat timing
     - +66.7
     - 0
     - +5.9
     - 
     - 
     - skew 157.8 ps, open
   * - top-signoff-1
     - a4656db
     - top
     - sign-off, FAIL
     - met
     - 0
     - met
     - 
     - 0
     - structure and record failed

   * - top-route-6
     - 878554f
     - top
     - routed, GDS
     - +46.4
     - 0
     - +8.2
     - 15 tracks, cleared
     - 0
     - 23,266 cells, 8.9% SLVT
   * - hold-1
     - 5942ceb, with uncommitted changes
     - tile
     - routed, hold repair report, scratch copy
     - +34.9
     - 0
     - +7.2
     - 
     - 0
     - 12,288 cells, 713 hold buffers (4,430 before)
   * - top-route-7
     - 020a024
     - top
     - routed, GDS
     - +36.6
     - 0
     - +7.2
     - 0
     - 0
     - 25,452 cells, 7.8% SLVT
   * - flat-2
     - 878554f
     - both
     - routed, flat timing
     - +65.2
     - 0
     - +5.9
     - 
     - 
     - skew 41.4 ps, PASS
   * - top-timing-2
     - 878554f
     - top
     - sign-off, timing checks only
     - +56.5
     - 0
     - +8.1
     - 
     - 
     - 5 of 5 checks pass

   * - ports-1
     - 878554f
     - top over tiles
     - routed, port slack report
     - +74.4
     - 0
     - +12.5
     - 
     - 
     - report, no verdict

   * - tile-signoff-3
     - a51353b
     - tile
     - clean rebuild, whole sign-off
     - +65.7
     - 0
     - +5.6
     - 
     - 0
     - SIGNOFF PASS, figures as tile-signoff-2
   * - top-signoff-2
     - a51353b
     - top
     - clean rebuild, whole sign-off
     - +56.5
     - 0
     - +8.1
     - 
     - 0
     - SIGNOFF PASS, row recorded

   * - power-1
     - 5942ceb, with uncommitted changes
     - tile
     - sign-off, power and IR only
     - 
     - 
     - 
     - 
     - 
     - 4.07 mW in the valid window, drop 0.189%
   * - power-1
     - 5942ceb, with uncommitted changes
     - top
     - sign-off, power and IR only
     - 
     - 
     - 
     - 
     - 
     - 199.3 mW in the valid window, drop 0.923%

   * - enable-path-1
     - 075ea53, with uncommitted changes
     - both
     - routed, enable path report
     - +140.3
     - 
     - +88.5
     - 
     - 
     - 1,171 gate enables, report

   * - scan-paths-1
     - 075ea53, with uncommitted changes
     - both
     - routed, scan path report, shift mode
     - +6,911.7
     - 
     - +38.8
     - 
     - 
     - 80,385 SE pins, 128 tile scan pins, report

   * - tile-signoff-4
     - f97cffc, working build, with ``--record``
     - tile
     - whole sign-off, ``SIGNOFF PASS`` (27 checks)
     - +34.2
     - 0
     - +8.8
     - 0
     - 0
     - 12,255 cells, 4.056 mW, drop 0.165%
   * - top-signoff-3
     - 9a1d9f3, working build, with ``--record``
     - top
     - whole sign-off, ``SIGNOFF PASS`` (29 checks)
     - +39.4
     - 0
     - +6.9
     - 0
     - 0
     - 25,452 cells, 201.5 mW, drop 0.921%
   * - flat-3
     - 9a1d9f3, working build
     - both
     - routed, flat timing and the other own checks, PASS
     - +28.1
     - 0
     - +7.2
     - 
     - 
     - latency 458.3 to 496.0 ps, skew 37.7 ps, 0 drivers without parasitics
   * - release-1.0
     - 9c83179, clean clone
     - both
     - release sign-off, own checks, hand-off views and reports
     - +28.1 flat
     - 0
     - +7.2 flat
     - 0
     - 0
     - ``runs/release-1.0.rst``
   * - eco1
     - 4c4dc82
     - top, ECO 1
     - ECO on the routed top, sign-off with ``--record``
     - +39.4
     - 0
     - +6.9
     - 0
     - 0
     - 25,509 cells, 100 added and 43 removed; ``runs/eco1.rst``
   * - release-1.1
     - 3b0d9dd, clean clone
     - tile, top, ECO 1
     - release sign-off of all three configurations, own checks on both
       tops, hand-off views of both
     - +28.1 flat
     - 0
     - +7.2 flat
     - 0
     - 0
     - ``runs/release-1.1.rst``

   * - hold-2
     - 3b0d9dd and 542c01a to 784a326, scratch clones
     - tile
     - routed, hold repair report; attempts on the way
     - +81.1
     - 0
     - +8.2
     - 0
     - 0
     - 12,034 cells, 369 hold buffers, 23.2 um2 (719, 59.2 um2 before); ``runs/hold-2.rst``
   * - hold-2
     - 3b0d9dd and 609f8f0 to 784a326, scratch clones
     - top
     - routed, hold repair, input hold and tile arrival reports; flat hold at FF -9.4, +1.4 and +4.8 ps on the way
     - +24.2
     - 0
     - +3.9
     - 2 tracks, routed clean
     - 0
     - 1,665 hold buffers, 137.3 um2 (3,500, 292.5 um2 before); ``runs/hold-2.rst``
   * - sram-gating-1
     - 3b0d9dd and 784a326
     - top
     - sign-off power on both
     - 
     - 
     - 
     - 
     - 
     - 201.53 to 159.73 mW, SRAMs' views 42.34 to 3.50 mW; ``runs/sram-gating-1.rst``
   * - spares-1
     - 784a326
     - tile, top
     - routed
     - 
     - 
     - 
     - 
     - 
     - 130 and 260 spare cells; ``runs/spares-1.rst``
   * - release-2.0-record
     - 784a326
     - tile, top
     - sign-off of both levels with ``--record``, own checks
     - +42.7 flat
     - 0
     - +4.8 flat
     - 2 tracks, routed clean
     - 0
     - tile 12,034 cells, top 23,293; ``runs/release-2.0.rst``
   * - release-2.0
     - 8aa0c07, clean clone
     - tile, top
     - release sign-off of both levels, own checks, hand-off views
     - +42.7 flat
     - 0
     - +4.8 flat
     - 2 tracks, routed clean
     - 0
     - ``runs/release-2.0.rst``
   * - eco2-first-route
     - 549e7f4
     - top, ECO 2
     - metal-only change routed; frozen, equivalence and RTL checks
     - +25.7, flow
     - 0
     - +6.3, flow
     - no new overflow
     - 0
     - 8 spares used, 0 cells added; 45 nets rerouted, 24 of them away from
       the change under the risers' layer rule (``runs/eco2.rst``)
   * - eco2-record
     - 5ad8c62
     - tile, top, top with ECO 2
     - sign-off of the three configurations with ``--record``, own checks
       on both tops
     - +42.7 flat
     - 0
     - +4.9 flat
     - no new overflow
     - 0
     - 8 spares used, 0 cells added, 23 nets rerouted; ``runs/eco2.rst``
   * - release-2.1-first
     - 6d4b7a3, clean clone
     - tile, top, top with ECO 2
     - stopped after 26 min: the tile signed off (``SIGNOFF PASS``, 28
       checks), and then the own checks of the ECO's top started before
       its layout was built (``slvt_share: FAIL, missing input
       build/eco2/top/6_final.def``); fixed in 2b9972b
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-2.1
     - 2b9972b, clean clone
     - tile, top, top with ECO 2
     - release sign-off of the three configurations, own checks on both
       tops, hand-off views of release 2.1
     - +42.7 flat
     - 0
     - +4.9 flat
     - no new overflow
     - 0
     - ``runs/release-2.1.rst``
   * - budgets-1
     - 912e831
     - top of releases 1.1, 2.0 and 2.1
     - tile arrival reports at SS and FF on the three routed tops, margins
       by group, budgets derived from release 2.1's top
     - 
     - 
     - 
     - 
     - 
     - ``runs/budgets-1.rst``
   * - flat-4
     - f05cd28
     - top of release 2.1
     - flat check with the sign-off's reference of the port budgets, old
       and new rule side by side
     - +29.3 flat
     - 0
     - +4.8 flat
     - 
     - 
     - ``runs/flat-4.rst``
   * - metal-ready-1
     - a1a3cf8 with the flow changes of 63f06b6
     - tile, top
     - layout to GDS, detailed route with nothing to do on the finished
       top, SRAM tree on the event memory's branch
     - +34.2 flat
     - 0
     - +6.9 flat
     - no new overflow
     - 0
     - none of 24,258 nets rerouted; ``runs/metal-ready-1.rst``
   * - mutants-2
     - aafa880
     - tile, top
     - bench with ``test=reset_transfers``, mutant draws with the default
       seed and seeds 2 to 5
     - 
     - 
     - 
     - 
     - 
     - 3 survivors caught, the rest argued; ``runs/mutants-2.rst``
   * - release-3.0-record-first
     - 6db0ad1, with the bench of aafa880
     - tile, top
     - sign-off with ``--record`` and own checks: ``SIGNOFF PASS
       saf_tile``; ``saf_top`` failed electrical on three hold buffers'
       input slew (341 to 363 ps against 320) at SS, everything else
       passed; fixed by the next two rows' changes
     - tile +14.0, top +45.5, flat +45.4
     - 0
     - tile +7.6, top +6.1, flat +6.2
     - no new overflow
     - 0
     - top 159.77 mW
   * - release-3.0-record-second
     - 9953ed5
     - top
     - the top rebuilt with the flow keeping 50 ps of every slew limit,
       sign-off with ``--record`` and own checks: ``saf_top`` failed
       electrical on one hold buffer's input slew on a ``bcast_out`` net
       (333 ps against 320), which the flow read at 204 ps because the
       budget view's flat output tables left it no drive resistance;
       fixed in the budget view (ff010b8); stopped before its faults check
     - top +18.0 flat
     - 0
     - +6.1 flat
     - no new overflow
     - 0
     - tile budget check and no-change route passed
   * - release-3.0-record
     - tile at 9953ed5, top at ff010b8
     - tile, top
     - ``signoff run signoff/saf_tile.toml --record`` on the tile of
       release-3.0-record-first, then ``make -j2 -o signoff-tile
       signoff-top signoff-checks SIGNOFF_FLAGS=--record`` on the rebuilt
       top: ``SIGNOFF PASS
       saf_tile`` (27 checks) and ``saf_top`` (31 checks, frozen, 6 goals,
       6 faults); every own check passed, the tile budget check (9.7 ps
       left at least) and the no-change route (none of 26,967 nets) among
       them
     - tile +14.0, top +43.0, flat +44.5
     - 0
     - tile +7.6, top +6.1, flat +6.5
     - no new overflow
     - 0
     - top 160.85 mW; tile 4.02 mW; ``runs/release-3.0.rst``
   * - checkout-reuse-1
     - 0c0c876, a clone at another path
     - tile, top
     - ``make top-finish tile-final-views`` on the build folder of run
       release-3.0-record: all 22 stages up to date, none ran
     - 
     - 
     - 
     - 
     - 
     - ``runs/release-3.0.rst``
   * - release-3.0
     - 8ad6868, clean clone
     - tile, top
     - release sign-off of both levels, own checks, hand-off views of
       release 3.0 built and read back
     - tile +14.0, top +43.0, flat +44.5
     - 0
     - tile +7.6, top +6.1, flat +6.5
     - no new overflow
     - 0
     - ``runs/release-3.0.rst``
   * - clock-split-1
     - 38ba62d (layout of 8f536ae, on a machine with an empty build
       folder)
     - tile, top
     - layout of both levels rebuilt to the finished top, then ``make
       check-flat-timing check-clock-latency``: clock arrivals at SS by
       level, for the plan's clock budget. Flat figures equal those of
       run release-3.0-record; DEF SHA-256 tile fea62ce6..., top
       b270fe19...
     - flat +44.5
     - 0
     - flat +6.5 (FF), +23.2 (SS)
     - 
     - 
     - tile registers 449.6 to 509.9 ps, top's own 475.9 to 535.7 ps,
       tile pins 264.6 to 292.9 ps, inside a tile 170.7 to 197.8 ps
       without derate; *Dinghy-SAF plan*, Clock
   * - crosstalk-1
     - 0dbc4df (layout of 8f536ae, the build of clock-split-1)
     - tile, top
     - ``make report-crosstalk`` on both finished levels: plain, the
       router's aim without and with switching neighbours, and a trial of
       the cures, taken back
     - top -301.5 with neighbours (1,155 ends), -187.2 with the wire
       terms alone; tile -18.1 and +4.4
     - top -58.7 with neighbours
     - top -31.9 (SS), -31.5 (FF) with neighbours
     - 
     - 
     - cures would add 12,583 buffers at the top, 0 in the tile;
       ``runs/crosstalk-1.rst``
   * - crosstalk-2
     - 0dbc4df, the top's aim with neighbours and its cures restored, in a
       scratch build folder
     - top
     - global route, stopped
     - -419.5
     - -1,113.7
     - -19.4
     - 3 tracks
     - 
     - 49,377 cells (24,235 with release 3.0's settings);
       ``runs/crosstalk-1.rst``

``signoff.csv`` holds the recorded figures of the last passing sign-off run
of each level, which the sign-off's record check compares against.
