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
