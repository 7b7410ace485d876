Release 2.0 runs
================

Record run (release-2.0-record)
-------------------------------

The working checkout at commit 784a326 ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` from 22:58 to 23:54 on 24 December 2026, in a build
folder of earlier layouts, where each stage whose inputs' content had
changed ran again: the tile's and the top's layouts were written anew
between 22:59 and 23:04 from committed files,
each was signed off and its figures written to ``runs/signoff.csv``, and the
project's own checks ran beside the top's sign-off. The record run's
``--record`` and the release bars cannot be given to one run, so the
release run below is a second one.

.. list-table:: Verdicts of the record run
   :header-rows: 1

   * - Step
     - Result
   * - Tile sign-off
     - ``SIGNOFF PASS saf_tile``: 27 passed; goals 3 of 3 (power
       3.99 mW against 4.10)
   * - Top sign-off
     - ``SIGNOFF PASS saf_top``: 31 passed, the tile level, frozen (4
       items: ports, pins, pin order, outline), goals (6, power 159.73 mW
       against 170) and faults (2) included
   * - Own checks (``signoff-checks``)
     - reset-x on both netlists, SLVT share (tile 0.2%, top 8.0%), scan
       shift over all 68 chains (512 bits each, no error), flat timing and
       clock latency: all PASS

Last lines of the tile's report::

   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=2601.8 wire_length_um=98855 power_mw=3.9887 period_ns=1 setup_slack_ns=0.081093 hold_slack_ns=0.008188 ...
   SIGNOFF PASS saf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Last lines of the top's report::

   PASS  frozen       4 of 4 items passed, 86 s
   PASS  drc          3 of 3 items passed, 1571 s
           note: the deck ran on 292 of the die's 1457 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2440 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 51 s
   figures: ... cell_area_um2=4103.6 wire_length_um=1.5646e+06 power_mw=159.73 period_ns=1 setup_slack_ns=0.024172 hold_slack_ns=0.003924 ...
   SIGNOFF PASS saf_top: 31 passed; not applicable: antenna, rebuilt, record

Flat timing over both levels (own check)::

   corner mode     setup WNS   setup TNS  hold WNS    hold TNS   clk latency, derated
   SS  func          42.7         0.0      19.8         0.0   463.0 to 521.5 ps, skew 58.6 ps, 78810 pins
   FF  func         231.9         0.0       4.8         0.0   286.4 to 330.8 ps, skew 44.4 ps, 78810 pins

The reports run on the same layouts afterwards: ``make report-hold-repair``
(tile 369 hold buffers, top 1,665), ``make report-input-hold``,
``make report-tile-arrivals`` (run hold-2), ``make report-enable-path``
(+142.5 ps setup at SS over 343 um, +118.7 ps hold at FF to the gate
enables) and ``make report-scan-paths`` (``scan_en`` at least +7,030.2 ps
setup and +41.9 ps hold; tile scan ports at least +7,301.7 and +23.1 ps).


Release run (release-2.0)
-------------------------

A clean clone of commit 8aa0c07 (the record's commit with the record run's
``runs/signoff.csv`` and the records; no file that a build stage reads
differs from 784a326 but ``flow/handoff/handoff.mk``, which names the
release) was built from an empty build folder, with only ``PATH`` in the
environment and an empty ``HOME``, by ``make -j2 signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` and ``make
check-handoff``.

.. list-table:: Steps and times, from the start at 23:55 on 24 December 2026
   :header-rows: 1

   * - Step
     - Result
     - Ended
   * - Tile sign-off with the release bars
     - ``SIGNOFF PASS saf_tile``, 27 checks; record 19 of 19 figures equal
     - by 00:15
   * - Top sign-off with the release bars
     - ``SIGNOFF PASS saf_top``, 31 checks: frozen, goals (6), faults (2)
       and the tile level included; record 20 of 20 figures equal
     - 00:44, 49 min in all, exit status 0
   * - Own checks (``signoff-checks``), beside the top's sign-off
     - reset-x, SLVT share (tile 0.2%, top 8.0%), scan shift over all 68
       chains (64 to 67: 915, 914, 914 and 94 flops), flat timing (SS
       setup +42.7 ps, FF hold +4.8 ps) and clock latency: all PASS
     - before 00:44
   * - ``make handoff``, ``make check-handoff``
     - all views built; readback PASS, 24 figures, largest difference
       0.75 ps against flat timing (tolerance 5 ps)
     - 00:52

Last lines of the top's release report::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 43 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=159.73 period_ns=1 setup_slack_ns=0.024172 hold_slack_ns=0.003924 ...
   SIGNOFF PASS saf_top: 31 passed; not applicable: lock, antenna, rebuilt

The lock check is not applicable in a clone without the lock folder; in the
working checkout it passed in the record run (``PASS lock`` at both
levels). The top's DRC deck ran on a sample of 292 of its 1,457 windows.
The build wrote the two placement pictures of ``doc/images`` again; their
pixels equal the committed ones, and only a metadata chunk of the PNG
files differs.
