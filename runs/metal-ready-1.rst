Routed top for later metal changes, and the SRAM tree's root (run metal-ready-1)
================================================================================

Release 3.0's top is routed so that a later metal-only change finds no
rule in the database that makes the detailed router rework released nets,
and the SRAMs' small clock tree hangs on a branch of the register tree
that is chosen by the tree's shape. The figures come from a build of
commit a1a3cf8 with the flow changes below (``make top-finish
tile-final-views``, four threads), in a checkout of its own. Later
commits (the tile's derived budgets) were not in that build, so the
release build's figures will differ.

The risers' layer rule
----------------------

The route hook holds the 640 broadcast risers of each tile column (5,120
nets) to M6 and M7 with a layer rule on the nets. The global router needs the
rule, since without it the risers of the outer pin slices overflow the
channel corners. The rule is saved in the database, though, and every
later ``detailed_route`` on that database revisits the risers that leave
M6 and M7 at their pins. The router's own report of the rule shows it in
release 2.1's finished top and in the route stage of release 3.0:

.. list-table:: Risers under the layer rule
   :header-rows: 1

   * - Database
     - Nets with the rule
     - Of them off M6 and M7 at their pins
   * - Release 2.1, ``top/6_final.odb``
     - 5,120
     - 798
   * - Release 3.0, ``5_route.odb``
     - 5,120
     - 1,062
   * - Release 3.0, ``6_final.odb``
     - 0
     - 0

The finishing stage now sources the route hook and drops the rule
(``release_route_rules`` in ``tools/pnr_top_route_hook.tcl``) before it
writes ``6_final.odb``, so the finished top and every metal-only change
that starts from it carry no rule. The global and detailed routes of the
top keep it. The metal-only ECO's route hook no longer drops the rule,
because the finished top has none, so a top that still holds one is caught
by the check below instead of being mended in passing. The functional
ECO's route stage starts from ``5_route.odb``, which keeps the rule, and
now drops it before its detailed route, since the patch's global routes
already keep to it.

The rework check
----------------

``make check-route-rework`` runs the metal-only ECO's own stages on the
finished top with an empty change (``flow/eco/no_change.tcl``): the spare
stage with its incremental global route, then the detailed route with the
ECO's route hook. ``checks/route_rework.tcl`` then writes the routed top's
DEF and compares it with the finished top's ``6_final.def`` net by net
(``checks/route_diff.py``). It fails on any net whose pins or wires
differ. ``ROUTE_REWORK_TOP`` names another finished top's folder.
``make check-route-rework-rule`` runs the same check with the top's route
hook in place of the ECO's, which puts the rule back, and passes only if
the check then fails on rerouted nets.

.. list-table:: Detailed route with nothing to do
   :header-rows: 1

   * - Finished top
     - Result
     - Time
   * - Release 3.0
     - ``route_rework: PASS, none of 24258 nets rerouted``
     - 13 s
   * - Release 3.0 with the rule put back (``check-route-rework-rule``)
     - ``route_rework: FAIL, 25 of 24258 nets rerouted``, 19 risers and
       6 nets beside the channels
     - 22 s
   * - Release 2.1 (``ROUTE_REWORK_TOP`` at its finished top)
     - ``route_rework: FAIL, 35 of 25750 nets rerouted``, 19 risers and
       16 channel nets
     - 22 s

Release 2.1's record counted 42 such nets with the router's earlier
settings. The metal-only ECO's finishing stage, run on the check's routed
top, also leaves every net as it was (0 nets differ from the released
``6_final.def``), with the same timing.

Both targets need the routed top, which CI does not build, so they stand
outside CI. The fault script checks that the check fails on a missing
routed database and on a missing finished view.

The SRAM tree's root
--------------------

Each SRAM is clocked through its own clock gate, and the gates form a
small tree with a root buffer in the channel left of the middle SRAM
column, a buffer for each SRAM row and delay buffers that bring every
SRAM pin to the registers' mean arrival. The root used to hang on the
tree net that reached it latest while still in time, searched within 80
um, then 160 and 240 um. That choice fell among dozens of nets of several
branches, and a few picoseconds of change in the tile's timing could move
the root to a net of another branch 140 um away.

The root now hangs on the event memory's own branch: the deepest net of
the register tree above every register of the event memory
(``u_memory.*``), found by tracing each register's clock back through the
clock buffers and gates to the ``clk`` port. The SRAMs then share the
clock path of the registers that read and write them. If that branch
reaches the root too late for the small tree, its parent is taken, so the
choice stays on the memory's path. The flow stops if the branch lies more
than 240 um from the root.

.. code-block:: text

   cts: registers' mean arrival 490.7 ps, SRAM tree 160.4 ps at most, root input wanted at 330.3 ps
   cts: the event memory's 1025 registers share clknet_6_3__f_clk, 7 levels below the port
   cts: SRAM tree root on clknet_6_3__f_clk, 7 levels below the port, 76.0 um away, about 319.0 ps
   cts: 2 delay buffers in the SRAM tree

On this top the branch is the net that the search chose too, so the
routed top is the same as the previous flow's, netlist and parasitics
alike, and every figure below holds before and after. The table shows
which net each rule takes for other arrivals that the small tree's root
could need, on the same tree.

.. list-table:: Root net by the arrival wanted at the root's input
   :header-rows: 1

   * - Wanted (ps)
     - Search within 80, 160, 240 um
     - Event memory's branch
   * - 280, 290
     - ``clknet_4_0__f_clk``, 142 um, another branch
     - ``clknet_4_2_0_clk``, 101 um, two levels up
   * - 300
     - ``clknet_5_3_0_clk``, 93 um
     - ``clknet_5_3_0_clk``, one level up
   * - 310
     - ``clknet_5_0_0_clk``, 157 um, another branch
     - ``clknet_5_3_0_clk``, one level up
   * - 320 to 350
     - ``clknet_6_3__f_clk``, 76 um
     - ``clknet_6_3__f_clk``
   * - 360 to 380
     - ``clknet_7_3_0_clk``, 76 um, one level down
     - ``clknet_6_3__f_clk``

.. list-table:: Clock arrival, flat over both levels (``checks/top_clock_latency_report.tcl``, routed views)
   :header-rows: 1

   * - Pins
     - SS, plain: min, mean, max (ps)
     - SS, derated late max (ps)
     - FF, plain: min, mean, max (ps)
   * - 15 SRAM clock pins
     - 439.6, 463.0, 477.9 (spread 38.3)
     - 501.8
     - 282.1, 302.2, 314.2 (spread 32.1)
   * - 2,764 registers of the top
     - 423.7, 452.8, 477.7
     - 501.6
     - 263.6, 293.7, 315.8
   * - All 78,796 registers of both levels
     - 415.2, 445.8, 477.7
     - 501.6
     - 258.3, 285.5, 315.8

.. list-table:: Insertion and skew over both levels (``make check-flat-timing``)
   :header-rows: 1

   * - Corner
     - ``clk`` latency, derated
     - Skew
   * - SS
     - 460.5 to 510.7 ps
     - 50.2 ps
   * - FF
     - 286.1 to 336.0 ps
     - 49.9 ps

Both are within the specification's 595 ps and 100 ps. The finishing
stage's own report, on the flow's timing, puts the SRAM pins at 485.8 to
510.8 ps (spread 25.0 ps) against the registers' 466.5 to 510.6 ps (mean
494.0 ps).

Timing and spares
-----------------

.. list-table:: Timing of the finished top
   :header-rows: 1

   * - Check
     - Setup, SS
     - Hold, FF
   * - Tile, finishing stage (``build/tile/logs/7_final.log``)
     - +67.61 ps
     - +7.16 ps
   * - Top, finishing stage (``build/top/logs/6_final.log``)
     - +0.62 ps
     - +6.86 ps
   * - Flat over both levels, ``func`` (``make check-flat-timing``)
     - +34.2 ps
     - +6.9 ps

The flow's own setup slack at SS is 0.62 ps, which the flat check, with
the sign-off's constraints, reads as 34.2 ps.

The top holds 260 spare cells in 20 clusters at release 2.0's places
(``build/top/reports/spare_cells.rpt``), eight in the south margin at y
22.680 um, eight in the north margin at y 286.200 um, and four between the
SRAM rows at x 392.040 and 438.264 um, y 66.690 and 242.190 um. A query
of the finished top found every spare input on its cluster's tie net,
every output open, every cell but the 20 flops ``dont_touch``, and each
flop clocked from a leaf of the ``clk`` tree, at 470.6 to 508.6 ps (late,
SS), inside the registers' 466.5 to 510.6 ps.

ECO stages on release 3.0
-------------------------

The metal-only path (spare stage, detailed route, finishing) ran on the
finished top through the rework check. The functional path ran end to end
on release 3.0's route stage with an empty patch, as a scratch ECO that is
not kept: sources, synthesis, equivalence of the two syntheses (0
registers differ), edits, patch, repair, route, finish and GDS. It
stopped twice on the way, and both stops are mended:

- The patch stage spliced new flops into a scan chain without checking
  that there were any, so a change without new flops stopped there. The
  splice and its report line are now skipped for such a change.
- The repair stage timed paths through the new cells and into the new
  flops, and stopped where either list was empty. It now times what there
  is, and repairs nothing when the patch adds no cells.

With the empty patch and the rule dropped in its route stage, the
functional path's finished top differs from the released one in no net.
Before that change it rerouted 25. The frozen check's exception script
still stops when a patch removes nothing and adds no flop, as it was
written to, so that list was written by hand for the scratch ECO. The
ECO's cases in the fault script read ``build/tile`` and need no ECO build.

Left open
---------

- Sign-off was not run on this build, so the top's power (170 mW at
  most) and the sign-off's frozen-pin check are unchecked here. The
  floorplan stage, which compares every pin with the frozen pin table,
  passed.
- The setup slack of the flow at SS is +0.62 ps, with no margin.
- The plan's Clock section, the tools README and the SRAM tree's distance
  setting in ``flow/top/backend_settings.tcl`` were brought in line with
  the branch rule in later commits (e189d24, 5657e03).
- The functional path was run only with an empty patch.
