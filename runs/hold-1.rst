Hold repair of the tile
=======================

The routed tile of tile-signoff-3 carried 4,430 hold buffers among its
16,011 cells, for 4,742 flip-flops. ``make report-hold-repair``
(``checks/hold_repair_report.tcl``) sorts the endpoints behind the hold
buffers into groups and reports the clock relation of each path. Run
hold-1 ran it on commit 5942ceb with uncommitted changes, on a copy of the
tile's flow from the placement of tile-signoff-3, which reproduced that
run's figures exactly (4,292 hold buffers at the clock tree, 4,430
routed). Its layouts are in a scratch folder and are not the signed-off
ones.

Cause
-----

Before hold repair, at FF on wires estimated from the placement, the shift
hops (a flop's ``QN`` to the next flop's ``SI``) fell into these relations:

.. list-table:: Shift hops before hold repair
   :header-rows: 1

   * - Launch and capture flop
     - Hops
     - Below the 6 ps margin
     - Worst slack, ps
     - Skew less common-path credit, ps
   * - Below one leaf buffer
     - 627
     - 0
     - +12.5
     - 0.2
   * - Below one clock gate, other leaves
     - 39
     - 0
     - +9.1
     - 3.0
   * - Below two clock gates
     - 4,022
     - 3,154
     - -8.0
     - 10.1
   * - Gated to ungated
     - 46
     - 22
     - -2.1
     - 11.7
   * - Scan input port to first flop
     - 4
     - 4
     - -21.8
     -

The scan stitch ordered the flops by location alone, so nearly every hop
ran from a flop below one clock gate to a flop below another. Those paths
share the clock only above the gates, so sign-off gives back only about
7 ps of their 17.7 ps of skew, and with 10 ps of uncertainty and the 6 ps
margin the 28 ps of clock-to-output at FF is not enough. With the margin set
to 0 the same flow still took 2,927 hold buffers, so the margin is not the
cause.

Fix
---

``flow/common/scan_reorder.tcl`` re-stitches the chains after the clock
tree is built. It orders the flops by clock gate, then leaf buffer, then
location, and cuts the order into the chains' old lengths, so every chain
keeps its ports and its length (1,185 or 1,186 flops). A step to another
gate's leaves costs 20 um in the walk, so a chain leaves a gate only where
its next leaf is far. The scan shift check passes on the re-stitched
netlist. Only the ``SI`` connections change, so mission mode is unchanged.

.. list-table:: Hold buffers of the tile by group, routed
   :header-rows: 1

   * - Group
     - Before
     - After
   * - Shift paths
     - 4,009
     - 209
   * - Scan enable
     - 4
     - 1
   * - Port inputs
     - 379
     - 463
   * - Interchangers
     - 8
     - 6
   * - Settings copy
     - 0
     - 0
   * - Other
     - 30
     - 34
   * - All
     - 4,430
     - 713

The settings registers load straight from the ``cfg_data`` ports, so their
hold buffers count as port inputs. The port inputs need their buffers
because their budgets allow a minimum input delay of 0 from the mean clock
arrival.

.. list-table:: The tile before and after, same placement
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold buffers at the tree, routed
     - 4,292, 4,430
     - 562, 713
   * - Cells at the tree, routed
     - 15,865, 16,011
     - 12,137, 12,288
   * - Utilization after the tree
     - 70%
     - 64%
   * - Sign-off timing, setup at SS and hold at FF
     - +65.7 ps, +5.6 ps
     - +61.3 ps, +8.8 ps
   * - Power, workload window, TT
     - 4.071 mW
     - 4.112 mW
   * - Routed wire
     - 91,341 um
     - 97,563 um
   * - Wire between scan flops, estimated
     - 5,500 um
     - 13,866 um

The chains now follow the clock gates across the tile, so they are 2.5
times longer and each flop output drives a longer wire in mission mode,
which costs 0.04 mW. The walk is greedy, so chains no longer stay in their
ports' bands.

At the top, 3,851 hold buffers were routed on the layout of 20:01 UTC:
2,998 on paths from input ports, 434 on shift paths, 300 into the event
memory, 17 in the trunks, 2 in the link stage and 100 others. Of the top's
2,960 shift hops, 2,021 already share a leaf, and its shift buffers sit
mostly on hops from gated to ungated flops. The top's chains were not
re-ordered. Its port inputs need their buffers for the same reason as the
tile's.
