Release 1.0 run
===============

A clean clone of commit f97cffc was built from an empty build folder on
23 December 2026 (layouts, hand-off views and reports), then fast-forwarded
to commit 9c83179, which adds only the two record rows of
``runs/signoff.csv`` and a fix of the scan shift check's tracer, for the
release sign-off and the own checks. No layout stage reads the changed
files, and the rebuilt tile and top layouts were byte-identical to those of
the working build. Every step ran with an empty ``HOME``.

.. list-table:: Steps and times
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make -j2 tile-final-views top-finish``
     - done, global route without overflow
     - 7 min
   * - ``make handoff``, ``report-hold-repair``, ``report-port-slack``
     - all views built
     - 12 min
   * - ``make check-handoff``, ``report-enable-path``
     - readback PASS, largest difference 0.77 ps; enable path +142.7 ps
       setup at SS, +86.7 ps hold at FF
     - 11 min
   * - ``make report-scan-paths``
     - ``scan_en`` at least +6,928.5 ps setup, +91.2 ps hold; tile scan
       ports at least +7,388.7 ps and +40.0 ps
     - 13 min
   * - ``make signoff-tile SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS saf_tile``, 27 checks
     - 19 min
   * - ``make signoff-top SIGNOFF_FLAGS=--release`` (tile again, then top)
     - ``SIGNOFF PASS saf_tile``, ``SIGNOFF PASS saf_top``, 29 checks
     - 71 min
   * - ``make signoff-checks``
     - reset-x, SLVT share, scan shift over all 68 chains, flat timing and
       clock latency all PASS
     - 32 min

The release bars cannot be combined with ``--record`` in one run, so the
record rows were written first by tile-signoff-4 and top-signoff-3 in the
working build, and the release run's record check compared with them.

Last lines of the tile's release report::

   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=4.0562 period_ns=1 setup_slack_ns=0.034154 hold_slack_ns=0.008759 ...
   SIGNOFF PASS saf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Last lines of the top's release report::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=201.51 period_ns=1 setup_slack_ns=0.039413 hold_slack_ns=0.006888 ...
   SIGNOFF PASS saf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone without the lock folder; in
the working checkout ``signoff run --only lock`` passes at both levels.
Flat timing over both levels: setup +28.1 ps at SS, hold +7.2 ps at FF,
insertion delay 458.3 to 496.0 ps at SS derated, skew 37.7 ps (36.4 ps at
FF), no driver without parasitics. The top's DRC deck ran on a sample of
292 of its 1,457 windows. A landing run (``.ci/run``) on a clean clone of
9c83179 passed 19 of 19 targets in 18 minutes.
