Flat timing across both levels
==============================

The project's flat timing check reads the routed netlists and parasitics
of both levels (top of commit a4656db, tile of commit fe20e84), links the
16 tiles into the top, and times every mode at SS and FF with propagated
clocks.

Its first run (flat-0) read -396.8 ps of hold at SS, on ``lane_data`` into
``u_link.lane_q``, and -310.5 ps of setup on ``scan_out[60]``. Both
levels' own timing met. The check read the constraints before telling them
that the tree was built, so every port delay counted from the ideal clock
edge instead of the mean clock arrival, as sign-off counts it. With the
constraints read after the tree is marked built (commit 62ee001), run
flat-1 gives:

::

   corner mode     setup WNS   setup TNS  hold WNS    hold TNS   clk latency, derated
   SS  func          66.7         0.0      22.9         0.0   376.2 to 533.9 ps, skew 157.8 ps, 78622 pins
   SS  capture     5441.6         0.0      22.9         0.0   376.2 to 533.9 ps, skew 157.8 ps, 78622 pins
   SS  shift       5441.6         0.0      25.8         0.0   376.2 to 533.9 ps, skew 157.8 ps, 1734 pins, 76888 without arrival
   FF  func         249.9         0.0       5.9         0.0   232.5 to 337.4 ps, skew 104.9 ps, 78622 pins
   FF  capture     5680.5         0.0       5.9         0.0   232.5 to 337.4 ps, skew 104.9 ps, 78622 pins
   FF  shift       5680.5         0.0       8.4         0.0   232.5 to 337.4 ps, skew 104.9 ps, 1734 pins, 76888 without arrival
   FF capture: 68 drivers without parasitics, 0 in part
   FF func: 68 drivers without parasitics, 0 in part
   FF shift: 68 drivers without parasitics, 0 in part
   SS capture: 68 drivers without parasitics, 0 in part
   SS func: 68 drivers without parasitics, 0 in part

Setup and hold are met in every mode at both corners, and the derated
insertion delay of 533.9 ps at most is within the limit of 595 ps. The
skew over both levels, 157.8 ps at SS, is over the limit of 100 ps. The
tiles' own registers lie within 10.7 ps of each other, so the spread is
between the top's own registers and the tiles, and among the top's own
registers (88 ps), where the plan allowed 20 ps between top and tiles.
68 drivers of the top have no parasitics in the top's SPEF. This stays
open in ``signoff/pending``.

Run flat-2
----------

Run flat-2 read the routed top of commit 878554f, whose SRAMs have a small
clock tree of their own (run top-route-6), over the same routed tile
(commit fe20e84). ``make check-flat-timing`` gave::

   corner mode     setup WNS   setup TNS  hold WNS    hold TNS   clk latency, derated
   SS  func          65.2         0.0      22.9         0.0   437.0 to 478.4 ps, skew 41.4 ps, 78622 pins
   SS  capture     5309.5         0.0      22.9         0.0   437.0 to 478.4 ps, skew 41.4 ps, 78622 pins
   SS  shift       5309.5         0.0      25.3         0.0   437.0 to 478.4 ps, skew 41.4 ps, 1734 pins, 76888 without arrival
   FF  func         233.7         0.0       5.9         0.0   266.7 to 306.8 ps, skew 40.1 ps, 78622 pins
   FF  capture     5643.4         0.0       5.9         0.0   266.7 to 306.8 ps, skew 40.1 ps, 78622 pins
   FF  shift       5643.4         0.0       8.2         0.0   267.5 to 306.8 ps, skew 39.3 ps, 1734 pins, 76888 without arrival
   flat_timing: PASS

Setup, hold, insertion (478.4 ps derated against 595 ps) and skew (41.4 ps
against 100 ps) are met in every mode at both corners. The SRAM clock pins
now lie at 445.6 to 467.3 ps at SS, inside the registers' spread.

A first try of the same layout read 401.7 ps at the earliest pin and six
partly annotated drivers: the SRAM tree's root and row buffers had the
names of their own output nets, and the parasitics reader of the check
attached those nets' wires to neither. The buffers were renamed, and the
layout was made again with the same figures.

The 68 drivers without parasitics are buffers whose outputs drive nothing,
four in the top and four in each tile (for example ``_12876_`` to
``_12879_`` at the top and ``_13746_`` to ``_13749_`` in each tile); with no
load there is nothing to annotate. They are the buffers that drive the
RTL's tied-low ``scan_out`` placeholders from a tie cell; the scan stitch
drives those ports from the chains' last flops and leaves the old buffers
and their tie cell in place, unconnected at the output. They cost area and
leakage only, and stay as a listed weakness: removing them changes both
levels' layouts.
