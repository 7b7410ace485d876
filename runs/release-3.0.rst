Release 3.0
===========

Release 3.0 is a new base of the tile and the top, built from release
2.1's sources with ECO 2 folded into them. Its function is release 2.1's
and its ports, pins, pin order and outline are release 1.1's. This record
gives the fold, what left the main build, the record run and the release
run.

The fold
--------

ECO 2's patches (``eco/eco2/rtl.patch`` and ``bench.patch`` of release
2.1) were applied to ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
in commit 483bf81, and the bench's case folder was set to
``tests/cases/``. At that commit the sources were compared with the
patched copy that release 2.1's make builds (``build/eco2/src``, made by
``make eco-sources ECO=eco2`` at b898d53):

::

   == diff -r rtl build/eco2/src/rtl
   exit 0
   == diff -r model build/eco2/src/model
   exit 0
   == diff -r tests/cases build/eco2/src/tests/cases
   exit 0
   == diff -r tb build/eco2/src/tb
   diff -r tb/saf_top_tb.sv build/eco2/src/tb/saf_top_tb.sv
   14c14
   <   localparam string CASES = "tests/cases/";
   ---
   >   localparam string CASES = "build/eco2/src/tests/cases/";
   exit 1

The synthesized top of commit 483bf81 is equivalent to its RTL (``make
equiv-top``, ``Verdict: EQUIVALENT``). ``signoff lock`` passes: the
lock's 19 RTL files and 20 case files equal the folded sources, which
ECO 2 did not change.

ECO 1's and ECO 2's patches, configuration (``signoff/saf_top_eco2.toml``,
``designs/saf_top_eco2.json``) and make targets (``bench-top-eco``,
``signoff-eco``, ``signoff-checks-eco``, ``eco-release``, the case copy
``bench-cases``) left the main build. ECO 2's four faults stand as patches
of the folded sequencer (``tests/faults/sequencer_*.patch``) in
``signoff/saf_top.toml`` with the SRAM gate's two, and the top's sign-off
catches all six. The ECO stages in ``flow/eco`` stay for a later change:
run metal-ready-1 ran both paths on release 3.0's layout with an empty
change.

The RTL did not change after the fold. The bench gained the run
``test=reset_transfers`` and a count line per run, and every run and check
of release 2.1's bench stands (run mutants-2 lists the runs with their
check counts in both releases).

Rebuilding releases 1.1 and 2.1
-------------------------------

Each older release is rebuilt at its own commit, in a checkout that has no
later release's locked files beside it, since the sign-off's lock check
compares the checkout with the locked files that it finds:

- release 2.1: ``git checkout b898d53``, then ``make -j2 signoff`` in an
  empty build folder (its top with ECO 2 included);
- release 1.1: ``git checkout 3b0d9dd``, then ``make -j3 signoff`` in an
  empty build folder. Its ``rtl/top/saf_event_memory.sv`` and
  ``tests/cases/registers.apb`` differ from release 3.0's locked files.

Run budgets-1 rebuilt release 1.1's tile and top this way (``make
top-finish tile-final-views``, without its sign-off), in a checkout
outside the project's folder.

Record run (release-3.0-record)
-------------------------------

The first full run (release-3.0-record-first, commit 6db0ad1 with the bench
of aafa880) signed off the tile and failed the top's electrical check on
three hold buffers' input slew on ``bcast_out`` nets, 341 to 363 ps
against 320 ps at SS. The flow then kept 50 ps of every slew limit in hand
(9953ed5), and the second run (release-3.0-record-second) still failed on
one, 333 ps, which the flow read at 204 ps: the budget view's flat output
tables left the timer no drive resistance at the tile's outputs. With the
output arcs shifted instead of flattened (ff010b8) the top was built again
and signed off:

::

   SIGNOFF PASS saf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 1584 s
   PASS  slack        54 of 54 items passed, 1586 s
   PASS  faults       6 of 6 items passed, 108 s
   SIGNOFF PASS saf_top: 31 passed; not applicable: antenna, rebuilt, record
   flat_timing: PASS
   tile_budgets: PASS, every figure within the budgets of the 6 groups
   route_rework: PASS, none of 26967 nets rerouted

.. list-table:: Release 3.0's figures (run release-3.0-record)
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS, sign-off
     - +14.0 ps
     - +43.0 ps
   * - Hold at FF, sign-off
     - +7.6 ps
     - +6.1 ps
   * - Flat over both levels, setup at SS and hold at FF
     - 
     - +44.5 ps, +6.5 ps
   * - ``clk`` insertion and skew over both levels, SS derated
     - 
     - 449.6 to 535.7 ps, 86.1 ps (283.5 to 348.8 ps, 65.3 ps at FF)
   * - SRAM clock pins, SS, the finishing stage's timing
     - 
     - 495.9 to 505.0 ps (9.1 ps apart), against the registers' 475.9 to
       535.7 ps
   * - Power, sustained workload, TT
     - 4.02 mW
     - 160.85 mW
   * - Static IR drop
     - 0.155%
     - 0.929%
   * - Cells, synthesized and routed (without taps and fill)
     - 9,299 and 12,143
     - 7,083 and 24,510
   * - SLVT share, routed
     - 6.6%
     - 9.2%
   * - Hold buffers
     - 302 (``make report-hold-repair``)
     - 3,216 instances named ``hold`` with a number (netlist)
   * - Scan chains
     - 1,185 and 1,186 flops
     - 915, 915, 914 (``clk``) and 94 (``pclk``)
   * - Spare cells, unused
     - 130
     - 260

The project's hold repair report stopped on the top at its guard:
``hold_report: FAIL, clock reconvergence credit 36.26 ps above the skew
32.95 ps below one leaf on u_reset_tree.tile_reset_n[5]$_DFF_P_/SI``. The
guard was written to catch a hold uncertainty that differs from the
constraints, and it has not been looked into further, so the top's count
is that of the repair's instances in the routed netlist. The tile's
report passed.

A build folder in another checkout (run checkout-reuse-1)
---------------------------------------------------------

Stage hashes now hold the content of a stage's inputs and its command with
the checkout's own path left out (a1a3cf8). A clone of commit 0c0c876 at
``/var/cache/dinghy-saf/r30/reuse/src``, whose ``build`` linked to the
build folder made by the working checkout at ``/work/main`` (run
release-3.0-record, the same sources), ran ``make top-finish
tile-final-views``: all 22 stages of both levels reported ``up to date``
and none ran.

::

   stage synth: up to date (29 inputs)
   stage 7_final: up to date (27 inputs)
   stage budget_views: up to date (4 inputs)
   stage 6_final: up to date (30 inputs)

Release run (release-3.0)
-------------------------

A clean clone of commit 8ad6868 (the record's commit with the record
figures in ``runs/signoff.csv``) beside the locked files was built from an
empty build folder, with only ``PATH`` in the environment and an empty
``HOME``, by ``make -j2 signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff`` and ``make check-handoff``.

.. list-table:: Steps and times, from the start at 14:00 on 25 December 2026
   :header-rows: 1

   * - Step
     - Result
     - Ended
   * - ``make -j2 signoff SIGNOFF_FLAGS=--release``: tile sign-off
     - ``SIGNOFF PASS saf_tile``, 28 checks, record 19 of 19
     - by 14:13
   * - the same run: top sign-off
     - ``SIGNOFF PASS saf_top``, 32 checks; frozen 4, goals 6, faults 6,
       record 20 of 20
     - 14:46, the whole run 47 min, exit status 0
   * - the same run: own checks
     - reset-x, SLVT share, scan shift over every chain, flat timing,
       clock latency, tile budgets, no-change route (none of 26,967 nets
       rerouted), all PASS
     - before 14:46
   * - ``make handoff``, ``make check-handoff``
     - all views built; readback PASS, 24 arcs within 5 ps of flat
       timing, the largest difference 0.71 ps
     - 14:54

Both levels' DEFs equal those of run release-3.0-record byte for byte.
CI (``.ci/run`` in a clean clone of 8ad6868, only ``PATH`` set and an
empty ``HOME``) passed 19 targets and failed none.

Not run or not checked
----------------------

- The hand-off views were read back at the corners that ``make
  check-handoff`` reads; no chip-level integration was run.
- The project's hold repair report stops on the top (above), so the top's
  hold buffers are counted in its netlist only.
- Release 1.1 and release 2.1 were not rebuilt with their sign-off in
  this job; release 1.1's layout was rebuilt for run budgets-1.
