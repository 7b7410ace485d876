Tile sign-off
=============

The first whole sign-off run of the routed tile (run tile-signoff-1, on the
layout of commit fe20e84) passed every check but two. The gate-level runs
failed from every random start and from all ones:

::

   synth/test=workload: fails from seed1, seed2, seed3, ones:
   %Error: saf_sequencer.sv:411: Assertion failed in
   saf_top_tb.dut.u_sequencer.one_settings_write

The tile is tested in place by the top bench, so the top's RTL runs beside
the tile's netlist. The sequencer's assertions were held off by a
synchronized copy of the reset, which a random start can leave deasserted
for the first cycles, before the reset has reached the sequencer. The
assertions now sit in ``saf_top``, held off by the ``rst_n`` pin, which the
bench drives from the first instant (commit 036d8d6). The tile's own three
assertions had no such pin and were taken out. Their effect, that every
frame is routed wholly by one event across a swap, is checked at the ports
by the bench. The record check had no row yet.

The second run (tile-signoff-2, commit 036d8d6, the same layout, since the
tile netlist did not change) passed, and was recorded in
``runs/signoff.csv``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  lvs          7 of 7 items passed, 53 s
   PASS  crossings    4 of 4 items passed, 131 s
   PASS  equiv        5 of 5 items passed, 192 s
   PASS  grid         7 of 7 items passed, 394 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  parasitics   3 of 3 items passed, 534 s
   PASS  slack        45 of 45 items passed, 534 s
   PASS  corners      14 of 14 items passed, 534 s
   PASS  electrical   19 of 19 items passed, 534 s
   PASS  power        3 of 3 items passed, 553 s
   PASS  coverage     3 of 3 items passed, 582 s
   PASS  rtl          5 of 5 items passed, 674 s
   PASS  ir           2 of 2 items passed, 723 s
   PASS  bench        10 of 10 items passed, 826 s
   PASS  exceptions   3 of 3 items passed, 916 s
   PASS  clocks       15 of 15 items passed, 916 s
   PASS  constrained  26 of 26 items passed, 916 s
   PASS  sdc          29 of 29 items passed, 918 s
   PASS  gatesim      14 of 14 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1206 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Main figures of tile-signoff-2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func
     - 65.7 ps
   * - Hold slack, FF, func
     - 5.6 ps
   * - Clock latency, SS, mean at the registers
     - 177.7 ps
   * - Clock skew
     - 8.9 ps
   * - Clock slew at TT
     - 26.9 ps
   * - Static IR drop
     - 0.117% (limit 0.3%)
   * - Power, workload at TT
     - 1.03 mW
   * - Placed cells, utilization
     - 16,011, 70.9%
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
   * - Mutants caught, all and control
     - 96.7%, 95%
   * - Lines and branches covered
     - 100%, 100%
