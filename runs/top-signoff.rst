Top sign-off
============

The first whole sign-off run of the routed top (run top-signoff-1, layout
of commit a4656db, configuration of commit baf0160, RTL of commit 036d8d6, the tile's passing run
tile-signoff-2 for the levels check) took 69 minutes and 19 GB. It passed
every check but two:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   FAIL  structure    5 of 6 items passed, 40 s
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1], pprot[0], pprot[1], pprot[2]
   PASS  design       14 of 14 items passed, 50 s
   PASS  rtl          6 of 6 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        11 of 11 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  gatesim      14 of 14 items passed, 312 s
   PASS  grid         7 of 7 items passed, 356 s
   PASS  placement    4 of 4 items passed, 385 s
   PASS  mutants      2 of 2 items passed, 686 s
   PASS  power        4 of 4 items passed, 728 s
   PASS  crossings    10 of 10 items passed, 746 s
   PASS  electrical   19 of 19 items passed, 1819 s
   PASS  parasitics   3 of 3 items passed, 1820 s
   PASS  slack        54 of 54 items passed, 1821 s
   PASS  corners      14 of 14 items passed, 1821 s
   PASS  ir           2 of 2 items passed, 2081 s
   PASS  lvs          7 of 7 items passed, 2467 s
   PASS  macros       11 of 11 items passed, 2722 s
   PASS  clocks       24 of 24 items passed, 2934 s
   PASS  exceptions   3 of 3 items passed, 2934 s
   PASS  constrained  26 of 26 items passed, 2934 s
   PASS  sdc          30 of 30 items passed, 2935 s
   PASS  routing      6 of 6 items passed, 3275 s
   PASS  drc          3 of 3 items passed, 4117 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL saf_top (not signed off): 28 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, faults

The structure check found ``paddr[1:0]`` and ``pprot`` unread. The
interface specification has the port ignore them, so they are now listed
under ``[[allow]]`` with that reason (commit d4ce9a4), and a run of the
structure check alone then passed 7 of 7 items. The record check had no
row for the top. The next whole run, made with ``--record``, writes it;
until then the row stands in ``signoff/pending``.

The sign-off's clock check counts only the top's own registers, and passed.
The skew over both levels, measured flat by the project's own check (run
flat-1), is 157.8 ps against the limit of 100 ps, and stays open.

Clean rebuild and whole sign-off (top-signoff-2)
------------------------------------------------

A clean clone of commit a51353b, with an empty build folder and an empty
environment, ran ``make -j2 signoff SIGNOFF_FLAGS=--record``: synthesis of
both levels, the tile from floorplan to GDS and its views, the whole
sign-off of the tile (run tile-signoff-3), the top from floorplan to GDS,
its whole sign-off (run top-signoff-2) and the project's own checks beside
it. It took 75 minutes on this machine. The tile's netlists, parasitics and
record figures equal those of tile-signoff-2, and the top's final DEF
equals that of top-route-6, byte for byte. The last lines of both runs::

   SIGNOFF PASS saf_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS saf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone without the locked limits beside it;
in the working checkout ``--only lock`` passes 2 of 2. ``record`` wrote the
top's row into ``runs/signoff.csv`` (and the tile's, unchanged) and is not
compared in a recording run. ``antenna`` is not applicable, since ASAP7
has no antenna rules.

.. list-table::
   :header-rows: 1

   * - Figure (top-signoff-2)
     - Value
   * - Placed cells, utilization, SLVT share
     - 23,266, 58.9%, 8.9%
   * - Setup slack at SS, hold slack at FF, all three modes
     - +56.5 ps, +8.1 ps
   * - Clock latency, skew, port skew at SS, clock slew at TT
     - 437 ps, 39.4 ps, 22.8 ps, 36.1 ps
   * - Static IR drop, VDD and VSS
     - 0.81% (5.66 mV), 0.91% (6.40 mV), limit 2.7%
   * - Power on the workload at TT
     - 115.8 mW, of which 103.8 mW in the SRAMs
   * - DRC and LVS
     - 0 violations on 292 of 1,457 windows; LVS traced with no open or
       short (ASAP7 has no device-level LVS deck)

The project's own checks in the same rebuild passed: four-state reset
(RTL and netlists), SLVT share (tile 0.2%, top 8.9%), scan shift through
every chain of both routed levels, the clock-latency report, and flat
timing across both levels (skew 41.4 ps at SS, as in flat-2).

Noted by the run: the SRAMs have no layout in the kit and stand as black
boxes in DRC and LVS, their power and timing views are estimates (typical
only, derated in the constraints), and the DRC deck draws a sample of the
die's windows.
