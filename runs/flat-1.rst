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
