Hold at its cause (run hold-2)
==============================

Release 1.1 carried 3,500 hold buffers in the top and 719 in each tile.
This run finds what they were for, settles the top's first registers, sets
the tile's minimum input delays from what the top delivers, and counts the
buffers again. Every figure below is of ``make report-hold-repair``,
``make report-input-hold`` or ``make report-tile-arrivals`` (``checks/``),
at FF with extracted wires.

- *Before*: release 1.1 rebuilt in a scratch clone of commit 3b0d9dd
  (``make tile-final-views eco-finish``), the reports pointed at its routed
  tile and its ECO 1 top. The statement of the change read 3,851 at the top;
  the report counts the instances named ``hold*`` and finds 3,500 in that
  layout, and 719 in the tile, as stated.
- *After*: the layouts of the release record run (commit 784a326,
  ``make -j2 signoff SIGNOFF_FLAGS=--record``).

Hold buffers by group
---------------------

A buffer counts in the group of the first endpoint group that it feeds;
``port_inputs`` are endpoints whose worst hold path starts at an input
port. Delay cells placed by the flow (``hold_lane_data_N``,
``hold_port_*``) are named ``hold*`` and count here too.

.. list-table:: Tile, routed, 4,742 flip-flops
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 2.0
   * - Shift paths
     - 233 (18.18 um2)
     - 164 (9.68 um2)
   * - Scan enable
     - 2 (0.15 um2)
     - 7 (0.41 um2)
   * - Input ports
     - 396 (34.23 um2)
     - 117 (8.40 um2), 105 of them the port delay cells
   * - Interchangers
     - 7 (0.51 um2)
     - 1 (0.06 um2)
   * - Other
     - 81 (6.11 um2)
     - 80 (4.69 um2)
   * - Total
     - 719 (59.18 um2)
     - 369 (23.24 um2)

.. list-table:: Top, routed, its own 2,857 flip-flops
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 2.0
   * - Shift paths
     - 413 (34.39 um2)
     - 46 (2.86 um2)
   * - Input ports
     - 2,610 (218.06 um2)
     - 1,382 (119.82 um2), 640 of them the lane delay cells
   * - Trunks
     - 25 (2.06 um2)
     - 27 (1.62 um2)
   * - Event memory
     - 340 (28.31 um2)
     - 153 (9.49 um2)
   * - Link, sequencer
     - 2 (0.14 um2)
     - 2 (0.12 um2)
   * - Other
     - 110 (9.51 um2)
     - 55 (3.40 um2)
   * - Total
     - 3,500 (292.47 um2)
     - 1,665 (137.30 um2)

The targets of the change were at most 1,200 in the top and at most 300 in
the tile. Both are missed, and stay pending with these figures; the rest of
this record says what limits them.

The top's first registers
-------------------------

``make report-input-hold`` splits the hold check of each input group's
first registers at FF, against the sign-off's reference (the mean arrival
over the top's own ``clk`` registers, tiles, SRAMs and gates left out):

.. list-table:: Lane registers, 640, at FF (ps)
   :header-rows: 1

   * - Term
     - Release 1.1
     - Release 2.0
   * - Capture clock less the reference, min / mean / max
     - -11.6 / -5.7 / 0.3
     - -13.5 / -3.7 / 2.8
   * - Late derate on the capture clock
     - 18.0
     - 19.7
   * - Launch: the reference pin's early arrival less the reference
     - -19.7
     - -20.3
   * - Uncertainty, hold check of the flop
     - 10.0, 4.3
     - 10.0, 1.4
   * - Port driver, wire, cells without hold buffers
     - 0.6, 7.3, 18.2
     - 0.5, 6.4, 23.4
   * - Worst slack without any hold buffer
     - -40.6 (573 of 640 below 0)
     - -45.3 (585 of 640 below 0)
   * - Hold buffers on a path, mean / max; their delay
     - 4.0 / 7.0; 58.7 / 87.4
     - 2.0 / 4.0; 71.3 / 104.2
   * - Buffers between the lane ports and their registers
     - 2,586 (216.25 um2)
     - 1,358 (118.30 um2)
   * - Worst slack
     - +13.5
     - +25.0

So a lane register needs about 45 ps of delay at FF: 20 ps because the
input delay launches from the reference pin's early, derated arrival, 20 ps
of late derate on its own capture clock at the deep end of the tree, 10 ps
of uncertainty, less the 30 ps that the port, the wire and the input buffer
give. None of it is the port driver or the wire, so moving the registers or
sizing the port buffers gains nothing. The trigger's register needed 15.1
ps, the APB's 1.8 ps (its clock has a short tree and one buffer served it).

Fix. The top's placement puts one ``HB4xp67`` delay cell in front of each
lane register, placed with it (``flow/top/place.tcl``), where hold repair
had built a chain of four to seven small buffers; repair adds the rest.

An earlier capture clock for these registers (a ``[[timing.offset]]`` case)
was weighed and not taken. At FF the lane registers would need about 47 ps
of offset; the same registers launch into the tiles' lane pins, where each
pin fans out to 32 registers, so the hold need moves into the tiles, and the
lane budget of the tiles in row 0 would fall to about -27 ps.

Attempts at the top, each judged at global routing on the same commit's
flow (hold buffers at the clock tree and at global routing):

1. Hold repair allowed the ``HB*xp67`` delay cells: 1,296 at the clock tree
   and about 348 at global routing.
2. Repair with ``HB4xp67`` alone: 1,269 at the clock tree.
3. Hold repair only on global-route wires: 1,731 and one track of overflow.
4. One ``HB4xp67`` in front of each lane register at placement: about 1,450
   routed, no overflow. Kept.
5. The same with the 18 ps that the flat check needs (below): 1,665 routed.
   Kept.

What limits the figure is the 640 lane registers, each of which needs one
cell at least: the lanes' cone alone holds 1,358. Fewer would need an
offset of their clock (rejected above) or a later reference for the port
budgets, which the specification fixes at the mean arrival.

Flat reference
--------------

The project's flat timing check over both levels times the port budgets
from every ``clk`` register, the tiles' among them; the sign-off times the
top on the tile's views, where ``at_mean_arrival`` leaves the tiles'
registers out. At FF the flat check's reference pin (a tile register)
arrived early at 265.3 ps, against 281.0 ps for the sign-off's (a top
register). With the top closed to the sign-off alone, the flat check failed
hold at FF by 9.4 ps on ``lane_data[286]`` and five other lanes
(``trig`` first, at -2.0 ps, on the tile of the previous commit). The flow
constraints now ask the lane and trigger ports for 18 ps more hold than the
sign-off; flat hold at FF came to +4.8 ps on the first try with it, against
+1.4 ps with 12 ps, and it costs about 220 hold buffers.

Tile
----

The tile's inputs come from top registers, so their minimum delays follow
from what the top delivers. The budgets were set from the release 1.1 top's
earliest arrivals at FF, less 10 ps (*Dinghy-SAF plan*, Budgets across the
boundary). On the release 2.0 top, ``make report-tile-arrivals`` gives,
against each tile's own reference (its clock pin's arrival plus its mean
insertion of 120.0 ps at FF):

.. list-table:: Earliest arrivals at the tiles' input pins, FF (ps)
   :header-rows: 1

   * - Group
     - Release 1.1 top
     - Release 2.0 top
     - Minimum delay in the tile's budget
   * - ``lane_data``
     - 20.5
     - 34.8 (tile 0)
     - 10
   * - ``lane_frame``, ``swap``
     - 
     - 62.3, 69.1 (tile 4)
     - 10
   * - ``advance``, ``rst_n``
     - 16.9 (``rst_n``)
     - 48.2, 43.2
     - 6
   * - ``bcast_in``
     - 66.4
     - 72.9
     - 55
   * - ``cfg_*``
     - 32.1
     - 33.3
     - 20

Every arrival lies at least 13 ps above its minimum delay. Derived again
from the release 2.0 top, the minimum delays would be 24.8, 33.2, 62.9 and
23.3 ps: higher, so the budgets in the tile are safe but looser than they
could be. They were left, since a change moves the tile and with it the
top; the flat hold check at FF over both levels proves the ones in force.

Attempts in the tile:

1. Minimum input delays from the top's arrivals (above), with the delay
   cells allowed in hold repair: 590 routed.
2. ``-few_cells`` in the setup repair on global routes, in case its 479
   resizes sped up hold paths: still 224 buffers at global routing, so not
   kept.
3. One delay cell behind the buffer of each ``lane_data`` (``HB2xp67``) and
   settings (``HB1xp67``) port, which its 32 to 1,900 registers share: 445
   routed. Kept.
4. The chains' re-stitch finishes each clock gate's leaves before moving
   on (a step to another gate costs 200 um in the walk, not 20): gate
   changes 182 -> 106, shift buffers 252 -> 164, 369 routed, scan wire
   15,678 -> 16,825 um. Kept.

What limits the figure: the 106 hops between two gates' branches (17.8 ps
of skew, 6.9 of it given back as common path), about one and a half buffers
each; the 105 port delay cells; and 80 buffers on paths between gated flops
in the control logic. Setup at SS rose from +53.6 to +67.6 ps on the way,
and the tile's power fell from 4.22 to 3.99 mW, since the port delay cells
replaced a buffer in front of each of the fan-out's registers.

The report's area column is new in this run. Its two guards, a hold
buffer without a cell area and group totals that differ from the buffers
found, stop the report with a failure; neither was seen failing, since no
input at hand has a buffer without an area, and the totals agree by
construction.
