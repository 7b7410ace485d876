Release 2.1 run
===============

A clean clone of commit 2b9972b, beside the locked files, was built from an
empty build folder, with only ``PATH`` in the environment and an empty
``HOME``, by ``make -j2 signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff ECO=eco2`` and ``make check-handoff ECO=eco2``. It started at 05:51
on 25 December 2026 and ended with exit 0 after 91 min. It rebuilt the tile
and release 2.0's top from committed files, made ECO 2 on that top in metal
alone, and signed off all three. The first attempt, on commit 6d4b7a3,
stopped after 26 min because the own checks of the ECO's top started before
its layout was built (run release-2.1-first); 2b9972b builds that layout
once ahead of both.

.. list-table:: Verdicts of run release-2.1
   :header-rows: 1

   * - Step
     - Result
   * - Tile sign-off
     - ``SIGNOFF PASS saf_tile``: 28 passed, lock, goals (3) and record
       (19 of 19) included
   * - Release 2.0's top
     - ``SIGNOFF PASS saf_top``: 32 passed, lock, frozen (4), levels,
       goals (6), faults (2) and record (20 of 20) included
   * - ECO 2's top (``signoff/saf_top_eco2.toml``)
     - ``SIGNOFF PASS saf_top_eco2``: 32 passed, lock, frozen (6 of 6,
       base layers and clock tree included), levels, goals (11), faults
       (4) and record (20 of 20) included
   * - Own checks on release 2.0's top and the tile
     - reset-x, SLVT share, scan shift over 68 chains, flat timing, clock
       latency: all PASS
   * - Own checks on ECO 2's top
     - reset-x, SLVT share, scan shift over 68 chains (chain 65 of 915
       flops, inverting), flat timing at SS and FF in every mode, clock
       latency, mask comparison: all PASS
   * - Hand-off views of release 2.1
     - built; readback PASS, largest difference 0.75 ps

The ECO's goals read ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` 0, ``nets_rerouted`` 23 and ``power_mw`` 159.73.
Both tops' DEFs are byte for byte those of run eco2-record, and so is the
mask comparison (``runs/eco2-mask-diff.rpt``: M2 to M7 and V1 to V6
changed, no frozen layer changed).

Last lines of the ECO's report::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 160 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saf_top_eco2: 32 passed; not applicable: antenna, rebuilt

Flat timing over both levels of the ECO's top (own check)::

   corner mode     setup WNS   setup TNS  hold WNS    hold TNS   clk latency, derated
   SS  func          42.7         0.0      19.8         0.0   463.0 to 521.5 ps, skew 58.6 ps, 78810 pins
   FF  func         231.9         0.0       4.9         0.0   286.4 to 330.8 ps, skew 44.4 ps, 78810 pins

Not run here: the reports (``make report-eco-paths``, ``make
report-enable-path``), which run eco2 records from the same layout, and
``make handoff`` of release 2.0's own views.
