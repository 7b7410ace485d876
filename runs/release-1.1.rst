Release 1.1 run
===============

A clean clone of commit 3b0d9dd was built from an empty build folder on
24 December 2026, with an empty ``HOME``, by ``make -j3 signoff
SIGNOFF_FLAGS=--release``: the tile, the released top and the ECO 1 top
were laid out again from committed files, then each configuration was
signed off with the release bars, and the own checks ran on both tops.
The hand-off steps ran in the same clone while the last sign-off was still
running. Later commits change only records, documents and the order in which
``make test`` runs its targets.

.. list-table:: Steps and times
   :header-rows: 1

   * - Step
     - Result
     - Ended, time from the start at 09:25
   * - ``make -j3 signoff SIGNOFF_FLAGS=--release``: tile sign-off
     - ``SIGNOFF PASS saf_tile``, 27 checks
     - by 09:46, at most 21 min
   * - the same run: released top's sign-off
     - ``SIGNOFF PASS saf_top``, 29 checks, the tile level included
     - between 10:46 and 10:56
   * - the same run: ECO 1 top's sign-off
     - ``SIGNOFF PASS saf_top_eco1``, 31 checks, frozen, rebuilt and
       goals included
     - by 11:17
   * - the same run: ``signoff-checks`` and ``signoff-checks-eco``
     - reset-x, SLVT share, scan shift over all 68 chains, flat timing
       and clock latency all PASS on both tops
     - 11:17, the whole run 1 h 52 min, exit status 0
   * - ``make handoff``, ``make check-handoff``
     - all views built; readback PASS, largest difference 0.77 ps
     - 10:56 to 11:09
   * - ``make handoff ECO=eco1``, ``make check-handoff ECO=eco1``
     - all views built; readback PASS, largest difference 0.77 ps
     - 11:09 to 11:23
   * - ``make report-enable-path ECO=eco1``
     - +142.7 ps setup at SS, +86.7 ps hold at FF
     - 11:23 to 11:31

The ECO top's frozen check passed its seven items (ports, pins, pin order,
outline, placement, clock tree, and no unused exception) with 100 cells
added, 43 removed, none resized or moved, and 275 nets rerouted. Its
rebuilt check found ``signoff/saf_top_eco1.frozen.toml`` equal to the one
that the run generated. All nine goals passed, the four of the ECO among
them. Every figure of the three reports equals the recorded one (record
checks 19, 20 and 20 items) and those of ``runs/eco1.rst``.

Last lines of the tile's release report::

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=4.0563 period_ns=1 setup_slack_ns=0.034154 hold_slack_ns=0.008759 ...
   SIGNOFF PASS saf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Last lines of the released top's release report::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=201.52 period_ns=1 setup_slack_ns=0.039413 hold_slack_ns=0.006888 ...
   SIGNOFF PASS saf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Lines of the ECO top's release report::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 204 s
           note: placement: frozen.except allows 43 changes
   PASS  drc          3 of 3 items passed, 2607 s
           note: the deck ran on 292 of the die's 1457 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=4389.5 wire_length_um=1.6005e+06 power_mw=201.53 period_ns=1 setup_slack_ns=0.039413 hold_slack_ns=0.006888 ...
   SIGNOFF PASS saf_top_eco1: 31 passed; not applicable: lock, antenna, faults

Flat timing over both levels, ECO 1 top (own check)::

   corner mode     setup WNS   setup TNS  hold WNS    hold TNS   clk latency, derated
   SS  func          28.1         0.0      21.8         0.0   458.3 to 496.0 ps, skew 37.7 ps, 78630 pins
   FF  func         223.9         0.0       7.2         0.0   277.9 to 314.3 ps, skew 36.4 ps, 78630 pins
   flat_timing: PASS

The scan shift check traced chain 66 of the ECO top at 919 flops,
inverting, and shifted 512 bits through each of the 68 chains without an
error. The SLVT share was 0.2% in the tile, 7.8% in the released top and
8.0% in the ECO top. The lock check is not applicable in a clone without
the lock folder; in the working checkout ``signoff run --only lock``
passes on all three configurations. The top's DRC deck ran on a sample of
292 of its 1,457 windows in both tops.

The ECO's first stage, which lists the registers that differ, ends with
an undecided verdict of the equivalence checker, as it must: the eight new
count flops have no partner in the released netlist. The stage takes
only the list of differing registers from it; the sign-off's equivalence
checks of the ECO netlist against the patched synthesis and RTL passed.

Landing runs (``.ci/run`` on a clean clone, with an empty environment but
``PATH`` and an empty ``HOME``): at commit 2f46daf, with the targets one
after another, 20 of 20 passed in 1,354 s (22.6 min), over the 20-minute
aim, the three bench targets taking 868 s of it. From commit c97ae80 the
bench targets run side by side with the rest; at commit 3449374, 20 of 20
passed in 515 s (8.6 min), the bench targets taking 249, 381 and 398 s
beside the others, with the same coverage and mutant results.
