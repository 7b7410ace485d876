ECO 2 run
=========

ECO 2 makes release 2.1: a trigger is accepted only when ``STATUS.READY``
and ``STATUS.LOCKED`` are both set, and one that finds ``LOCKED`` clear is
refused and reported in ``STATUS[7]`` ``UNALIGNED`` (*Dinghy-SAF interface*,
Loads and swaps, Registers and Where requests meet). It is made in the metal
and via layers of release 2.0's routed top alone, from its spare cells. The
RTL, testbench, model and case changes are the patches in ``eco/eco2``,
which make applies to a copy of the released sources in ``build/eco2/src``.
The layout stages (``flow/eco``) start from release 2.0's finished top,
``build/top/6_final.odb``, fill and taps included, and leave it as it is.

Run eco2-record is the working build at commit 5ad8c62, signed off with
``make -j2 signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS`` for
``saf_tile`` (27 checks), the released ``saf_top`` (31) and
``saf_top_eco2`` (31, frozen, 11 goals and 4 faults included), and every
own check on both tops. The path, net and mask figures below, and the
hand-off views (``make handoff ECO=eco2``, read back with ``make
check-handoff ECO=eco2``, largest difference 0.75 ps), come from the same
build and layout, which no later commit changed.

The stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Database
   * - ``2_spares``
     - Finds the decision's nets by query from the registers' names,
       chooses for each new gate the nearest free spare of its kind to the
       nets that it joins, takes the used inputs off the cluster's tie net,
       clears their ``dont_touch``, moves the pins, and routes globally the
       nets whose pins changed, with the released top's global-route
       settings
     - ``2_spares.odb``, ``reports/2_spares.rpt``
   * - ``5_route``
     - Routes in detail the nets whose wires the change took away
     - ``5_route.odb``
   * - ``6_final``, ``6_gds``
     - Keeps the released fill, checks the placement and the router's
       faults, writes the views, extracts, and merges the GDS as the
       released top does
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``

The stages are ``make eco-metal-finish ECO=eco2``, and
``eco/eco2/spares.tcl`` holds the change: the queries and the gates. The
functional path of ECO 1 (``make eco-finish``) stays for a later change
that needs new cells.

The change in gates
-------------------

The routed top decides a trigger in two gates: an ``AND2`` of the trigger
and ``READY`` accepts it, and an ``AND2`` of the trigger and ``READY``'s
complement refuses it. Both feed the released cones of every register
whose next state the rule changes (the swap arm, ``READY``, ``OVERRUN``,
``REFUSED``, the pending and shadow event state), so the change is made at
those two pins and not in the cones. ``READY AND LOCKED`` and its
complement come from two spare gates, and the accepting gate's ``READY``
pin moves to the first and the refusing gate's to the second. ``LOCKED`` is
taken from the buffered copy that already reaches the sequencer for the
``STATUS`` read, 2.9 um from the decision, so no new wire crosses from the
south margin.

``UNALIGNED`` lives in the spare flop of cluster 8. Its next state is set
by a trigger without ``LOCKED``, cleared by a ``STATUS`` write of bit 7 and
by the sequencer's reset, the set winning, as ``OVERRUN``'s next state does
with bit 1. The status write and the reset are taken from ``OVERRUN``'s
next-state gate: the input that ``READY``'s gate shares is the reset, and
the one left over is the status write. The flop's output inverts, so one
spare inverter gives ``UNALIGNED``, and a spare ``AO22`` adds
``UNALIGNED AND (index 2)`` to the gate where ``REFUSED``'s bit 7 joins the
read data's bit 7. The index-2 select is the net that pairs with ``READY``
in the read data's bit 0.

.. list-table:: Spare cells used (``build/eco2/top/reports/2_spares.rpt``)
   :header-rows: 1

   * - Spare
     - Function
     - Place (um)
     - Farthest pin it joins (um)
   * - ``spare_9_nand2_0``
     - ``READY AND LOCKED``, complement (refuses)
     - 440.7, 66.7
     - 69.0
   * - ``spare_9_inv_0``
     - ``READY AND LOCKED`` (accepts)
     - 439.8, 66.7
     - 51.8
   * - ``spare_9_nor2_1``
     - status write of bit 7
     - 441.7, 66.7
     - 56.2
   * - ``spare_9_oai22_0``
     - set or keep ``UNALIGNED``
     - 438.8, 67.0
     - 96.3
   * - ``spare_8_ao22_0``
     - the same, and not in reset (the flop's D)
     - 393.1, 67.0
     - 114.2
   * - ``spare_8_flop_0``
     - ``UNALIGNED``, stitched into scan chain 65
     - 392.0, 66.7
     - 49.7
   * - ``spare_9_inv_1``
     - ``UNALIGNED`` from the flop's inverting output
     - 440.0, 66.7
     - 97.1
   * - ``spare_9_ao22_0``
     - bit 7 of the read data
     - 439.3, 67.0
     - 57.1

Clusters 8 and 9 lie between SRAM rows 1 and 2, about 50 um below the
sequencer. Cluster 9 is the nearest for every gate, and the second
``AO22`` and the flop come from cluster 8. The flop was chosen from those
whose clock leaf also clocks a scan flop within 20 um: cluster 9's flop
has its nearest chain neighbour 60 um away, and cluster 8's has
``u_sequencer.cfg_write[8]`` 10.6 um away on the same ungated leaf
(``clknet_leaf_54_clk``). The flop joins chain 65 after it, taking its scan
enable and its output as scan input, and ``u_core_reset.u_sync.q`` now reads
the spare flop's output. Chain 65 grows from 914 flops to 915 and now
inverts.

The equivalence check proves the routed change equal to the patched
synthesis and the patched RTL (2,853 registers and 92 outputs each, scan
held at 0), so the queries and the gate choices stand on that proof rather
than on the structure they assume.

Tests
-----

The bench patch points the ECO's copy of the testbench at its own cases
(``build/eco2/src/tests/cases``), gives the reference model the rule, and
adds the run ``test=unaligned`` with ten named cases. The sign-off bench of
the ECO's configuration runs nine runs, and every one passes on the patched
RTL and on both netlists (gate simulation, from random starts too). On
release 2.0's RTL, with the bench patch alone, three runs fail:

.. list-table:: The bench of release 2.1 on release 2.0's RTL
   :header-rows: 1

   * - Run, case
     - Failed checks
     - Why
   * - ``unaligned``, ``ready``
     - 112
     - a trigger before alignment is accepted and swaps event 1 in
   * - ``unaligned``, ``edge``
     - 52
     - the trigger decided at the edge that takes alignment is accepted
   * - ``unaligned``, ``meeting``
     - 48 of 64 offsets
     - ``OVERRUN`` set with bit 7 clear
   * - ``unaligned``, ``not_ready``, ``clearing``, ``strobes``,
       ``clk_reset``, ``apb_reset``, ``both_edges``
     - 3, 2, 2, 2, 5, 1
     - bit 7 reads 0 where ``UNALIGNED`` is set
   * - ``reset_idle``
     - 3
     - its trigger before any load now sets ``UNALIGNED``
   * - ``refused``
     - 5
     - its counting triggers come before alignment and set ``UNALIGNED``

The controls pass on both releases: the whole ``next_edge`` case (a trigger
decided at the edge after alignment is accepted), and the ``STATUS`` reads
in the first cycle after ``rst_n``, after both resets and after a clearing
write just behind ``presetn``. Each reset control is followed by a trigger
and a read that fails on release 2.0.

Two released runs change their expectations. ``reset_idle`` keeps its
stimulus, and three of its ``STATUS`` reads gain bit 7 until the next
``rst_n``. ``refused`` loaded its event with a trigger before alignment,
which the rule now refuses, so every later count would move by one and the
step from 254 to 255 would be lost. One valid cycle with ``lane_frame``
high now aligns the link before the load, so its counts stay as released
and only its ``STATUS`` reads change.

Coverage stays at 98.6% of lines and branches, every line and branch of
the new logic reached, and the mutants at 28 of 30 and 20 of 20, the two
survivors being release 2.0's.

Nets and masks
--------------

.. list-table:: Nets (``checks/route_diff.py`` on the two final DEFs)
   :header-rows: 1

   * - Nets
     - Count
   * - Nets whose pins changed: eight new, the tie nets of clusters 8
       and 9, and the nets that gained or lost a pin (``READY`` and its
       complement, the trigger's complement, ``LOCKED``'s copy, the reset,
       the status write, write data bit 7, the index-2 select, the bit 7
       value, the chain hop and the scan enable)
     - 21
   * - Nets rerouted with the same pins: ``_07300_`` and ``_07526_``, two
       neighbours of the changed nets beside the sequencer
     - 2
   * - ``nets_rerouted`` of the sign-off's frozen check (goal at most 300)
     - 23

.. list-table:: Mask layers (``runs/eco2-mask-diff.rpt``, ``make check-mask-diff ECO=eco2``)
   :header-rows: 1

   * - Layers
     - Result
   * - Every layer below M1 (wells, fins, gate, active, selects, LIG, LISD,
       V0), SLVT and LVT marks, boundary
     - unchanged
   * - M1
     - unchanged (7 new shapes, all inside existing M1)
   * - M2 to M7 and V1 to V6
     - changed: 6 metal and 6 via layers, all within x 383 to 447 um and
       y 24 to 129 um
   * - V7, V8, M8, M9
     - unchanged

Timing
------

The new paths are timed on the released top and on the ECO's, at each
corner in the ``func`` mode with the tile's timing views, through each
moved pin and each used spare (``make report-eco-paths ECO=eco2``).

.. list-table:: Worst slack through the change (ps)
   :header-rows: 1

   * - Through
     - Setup SS, 2.0
     - Setup SS, 2.1
     - Hold FF, 2.0
     - Hold FF, 2.1
   * - Accepting gate's ``READY`` pin
     - +480.9
     - +125.3
     - +73.5
     - +140.2
   * - Refusing gate's ``READY`` pin
     - +667.0
     - +355.8
     - +65.2
     - +110.9
   * - Read data bit 7, register value
     - +613.9
     - +476.5
     - +65.7
     - +98.9
   * - Chain 65, scan input of ``u_core_reset.u_sync.q``
     - +846.9
     - +786.4
     - +28.4
     - +49.0
   * - ``UNALIGNED``'s flop
     - 
     - +640.5
     - 
     - +49.0
   * - ``UNALIGNED``'s next state (``spare_9_oai22_0``)
     - 
     - +459.2
     - 
     - +77.3

The accepting path lost 356 ps of its margin to the 100 um round trip to
cluster 9 and two gates, and keeps 125 ps. The whole top's slack is as in
release 2.0.

.. list-table:: Whole top, sign-off (``func`` mode; capture and shift as in release 2.0)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at SS
     - +24.2 ps (``lane_data[433]``)
     - +24.2 ps, the same path
   * - Hold at FF
     - +3.9 ps (``paddr[10]``)
     - +3.9 ps, the same path
   * - Setup at SS and hold at FF, flat over both levels (``make
       check-flat-timing``)
     - +42.7, +4.8 ps
     - +42.7, +4.9 ps
   * - ``clk`` insertion over both levels and skew, SS (the same check)
     - 463.0 to 521.5 ps, 58.6 ps
     - 463.0 to 521.5 ps, 58.6 ps
   * - Enable path, ``valid_q`` copies to the clock-gate enables, flat
       (``make report-enable-path``)
     - +142.5 ps setup at SS, +118.7 ps hold at FF
     - +142.5 ps setup at SS, +118.7 ps hold at FF (the same paths)
   * - Power, sustained workload, TT
     - 159.73 mW
     - 159.73 mW
   * - Timed endpoints, excepted endpoints
     - 59,909, 1,674
     - 59,916, 1,678

The ECO adds no timing exception: its configuration reads the released
constraints, whose 11 exceptions all keep their written reasons. The four
more excepted endpoints are one each for the two exceptions on ``rst_n``
and ``presetn`` (a one-period maximum delay and no hold check) in the
``capture`` and ``shift`` modes, as the sign-off's audit of the two tops
shows (237 endpoints covered before, 238 after). The new endpoint is the
used spare flop's D, which reads the sequencer's reset, and in the test
modes the reset bypass drives that reset straight from the port. The clock tree is untouched,
which the frozen check confirms (``clock_tree``), so insertion and skew are
release 2.0's.

Spares left
-----------

The top keeps 252 of its 260 spare cells (19 of its 20 flops), and the
tiles keep all of theirs. Cluster 9 keeps its two buffers, one ``NAND2x1``,
one ``NOR2x1``, its ``AOI22x1`` and its flop; cluster 8 keeps all but its
``AO22x1`` and its flop.

What failed on the way
----------------------

- The first route (run eco2-first-route, commit 549e7f4) reworked 45
  nets: the 21 changed ones and 24 others, 22 of them broadcast risers and
  nets at the mouths of the channels between the tile columns, 60 to 200
  um from the change. A detailed route of the unchanged released top, with
  nothing to do, reworked 42 such nets, and none once the risers' layer
  rule was dropped. The rule is held in the database and makes the router
  revisit the 796 riser nets that leave M6 and M7 at their pins. The ECO's
  route hook now drops it, and the change reroutes 23 nets. Giving the
  global router the released top's layer adjustments made no difference.
- The mutant draw of the sign-off (default seed, and seeds 2 to 5 in a
  side run) fell on none of the change's lines. Sixteen mutants of those
  lines, made by hand, were all caught by ``test=unaligned``, and four of
  them stand in the ECO's configuration as faults that the bench must
  catch.
- No cell outside the spare mix was needed: a two-input AND, which the mix
  lacks, is a ``NAND2`` with a spare inverter, and the second ``AO22`` comes
  from the next cluster. A base-layer change is not needed.
