Dinghy-SAF design review
========================

The plan was reviewed before any design work began. Each finding came with
a failing case worked through the plan, and the plan was then fixed. Rows
R1 to R10 are the findings of the design review, and rows L1 to L6 are
later cases raised against the fixed plan. Every row is fixed in
*Dinghy-SAF plan* and *Dinghy-SAF interface*. The last column names the
check or testbench run that covers each row. A testbench run is named by
its plus-argument, as the sign-off bench check names it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` is asserted while ``lane_valid`` is low. ``valid_q`` stays
       0, so no gated edge reaches the slot counters, bank pointers or swap
       state, and ``sum_frame`` is unknown after reset. The kit's scan
       flops have no asynchronous reset.
     - High
     - ``valid_q`` takes ``lane_valid`` ORed with the synchronized reset,
       so every gate is open during reset. Reset lengths are stated in
       cycles of both clocks.
     - Four-state check from an unknown state, with ``lane_valid`` low
       through the reset, on RTL and netlists (``make check-reset-x``).
       Testbench run ``test=reset_idle`` (reset on an idle link, then
       traffic).
   * - R2
     - After reset, software writes the events and pulses ``trig``. A load
       that only an egress flip starts never runs, so either every trigger
       is refused or an unloaded bank is swapped in and every event runs
       one transmit late.
     - High
     - A write of ``S`` to ``START`` starts a load and clears ``READY``. A
       trigger is accepted only while ``READY`` is set, and trigger ``k``
       uses event ``(S + k - 1) mod EVENT_COUNT``. ``sum_valid`` stays low
       until a loaded bank's first frame reaches the output.
     - ``test=reset_idle`` (a trigger before the first load sets
       ``OVERRUN`` and swaps nothing, then the first transmit is checked
       against the model).
   * - R3
     - ``lane_valid`` is low for one cycle at load write 100 (row 6, tile
       4). A gate enabled by ``advance`` AND ``cfg_write`` stays shut, so
       slot 6 of tile 4 keeps old settings and no status shows it. A
       one-cycle ``trig`` during a stall is lost.
     - High
     - The shadow-row gates take ``cfg_write`` alone, and the trigger
       capture is not stalled. Only the bank-pointer flips wait for
       advancing cycles.
     - ``test=stalls`` (a load that meets stalls, and a trigger inside a
       long stall).
   * - R4
     - A write of word 13 alone in row 53 commits SRAM 6 with a lower half
       staged from another row. A write of word 12 read back at once
       returns the old value. ``pstrb`` of 0001 has no defined effect. The
       platform's SRAM model ORs writes and drives its output unknown while
       ``ce_in`` is low.
     - Medium
     - Read-modify-write of the 64-bit word in the ``clk`` domain, merged
       under ``pstrb``. The project's SRAM model overwrites. SRAM read data
       is registered, and the row is held through its 16 tile writes.
     - ``test=registers`` (single words and single bytes read back with
       their neighbours, and writes to the rows of an event while it
       loads).
   * - R5
     - ``presetn`` is released through two flops while the master starts a
       setup phase in the next cycle. With ``pready`` reset high the
       transfer completes but is dropped. A port that waits for the setup
       phase hangs.
     - Medium
     - ``pready`` is driven low from the synchronized reset, a transfer is
       decoded on ``psel`` and ``penable``, and the minimum ``presetn``
       length is stated.
     - ``test=resets`` (each reset alone in mid-traffic and in
       mid-transfer, and an access in the first cycle after each) and
       ``test=reset_lengths``.
   * - R6
     - A pointer that flips when the first new frame reaches the stage
       flips the ingress read at edge 2, while frame N-1 is still read
       until edge 33. The last frame of each event is routed with mixed
       settings, and the egress stage has the same fault.
     - Medium
     - Flip edges are fixed relative to frame N: ingress read at edge 18,
       select code in the cycle before edge 20, egress read and member bits
       at edge 37. The load starts after the egress flip.
     - ``test=swaps`` (a back-to-back swap from event 0 to event 1,
       checked frame by frame against the model).
   * - R7
     - A plain accumulator loads slot 4 at edge 43, so the top's captures
       of tiles ``4k+1`` to ``4k+3`` at edges 44 to 46 take partial sums.
       Three sums in four are wrong.
     - Medium
     - A partial register for slots 0 to 2, and a sum register loaded at
       edge 42 with the partial sum plus slot 3 and held for four cycles.
       Latency stays 43 cycles.
     - ``test=workload``, which checks all 64 sums of every frame on all
       four lanes and prints the latency.
   * - R8
     - At 92 x 61 um (5,612 um2), 56% allows 3,143 um2 of cells. 4,800
       SDFHx1 flops take 1,750 um2 and the clock gates 79 um2, which leaves
       0.063 um2 for each other cell, below any usable cell. A realistic
       average gives 66%. The top also lacked the west channel that the
       pins of column 0 need.
     - High
     - The tile is sized from the cell area after the scan swap (about
       100 x 67 um from the estimate, 80.19 x 53.46 um from the first
       synthesis). Vertical channels of 12 um lie on both sides of every
       column, and the top is 1.5:1 around them.
     - Floorplan check in CI on the placed tile and top (``make
       tile-check`` and ``make top-check``: utilization with scan flops,
       outline ratio, channel widths, pin sides and layers, chains).
   * - R9
     - A split of 300 + 260 ps reads 588 ps with the 5% late derate, 7 ps
       under 595 ps. The timing-view writer adds the clock driving cell
       (25 ps), and an abstract taken before routing was 40 ps off. Both
       exceed the 20 ps top-to-tile skew budget.
     - Medium
     - Nominal target 540 ps (290 + 250), judged on derated SS latency.
       Views are written from the routed tile, one corner per session,
       without ``set_driving_cell``. Skew is split 40 + 30 + 20 ps with
       10 ps of margin.
     - Flat timing across both routed levels (``make check-flat-timing``),
       which reports derated insertion and skew at SS and FF against
       595 ps and 100 ps.
   * - R10
     - 45 mW of SRAM power in about 10,500 um2 is 4.3 W/mm2. Scaled from a
       drop measured on this kit at 1.6 W/mm2, the strip reads 3.5 to 7%.
       The top grid had no M5 and M6 straps to reach the SRAMs' M4 rails.
     - Medium
     - SRAM columns spread over the full height, bumps at 35 um or less
       over them, an M5 and M6 macro grid over the SRAMs, and the IR split
       changed to 0.3% in the tile and 2.7% in the top.
     - Sign-off ``ir`` at the top with the stated bump sources (not yet
       run), and at the tile (0.117%, run tile-signoff-2). Until then, the
       placed top's estimate at the bumps (``make top-ir``).
   * - L1
     - During a stall the sum output stage repeats its last output cycle
       with ``sum_valid`` high, and the serializer takes the same sum
       twice.
     - High
     - ``sum_valid`` and ``sum_frame`` are low in every output cycle that
       a stall makes.
     - ``test=stalls`` (random stalls, and a stall after every sum
       cycle, with every output cycle checked against the model).
   * - L2
     - ``READY`` cleared only when the next load started, after the egress
       flip. A second trigger in between was accepted and armed a swap of a
       bank that was not loaded.
     - High
     - ``READY`` clears when a trigger is accepted.
     - ``test=swaps`` (a second trigger in the cycle after the first, and
       another before the load ends, both refused).
   * - L3
     - A ``START`` write while a swap was armed started a load at once,
       into the bank that the swap was about to make active, and overwrote
       settings in use.
     - High
     - The request is held pending and loaded after the egress flip.
     - ``test=swaps`` (``START`` written while a swap is armed, then the
       pending event runs next).
   * - L4
     - The top's IR-drop analysis had no load from the tiles, so the grid
       over the array was judged on the top's own cells and SRAMs alone.
     - Medium
     - Each tile instance is loaded with the routed tile's own workload
       power at the top, which is how the sign-off tool treats a hardened
       block by default. The grid over the array is sized from it.
     - Sign-off ``ir`` at the top.
   * - L5
     - An asynchronous assertion of ``rst_n`` reached synchronous-reset
       logic at any point in the cycle. The SRAM enable and write could
       change just before an edge and write a corrupt word into the event
       memory, which a reset must keep.
     - High
     - Both edges of each reset are synchronized by flops without
       asynchronous clear.
     - ``test=reset_lengths`` (``rst_n`` during a load and traffic, then
       the kept event runs again) and ``test=reset_idle``.
   * - L6
     - An APB access waiting behind a load outlived a ``presetn`` pulse of
       minimum length. After the release it completed and its answer ended
       a later access.
     - Medium
     - The synchronized ``presetn`` cancels a queued access, and the port
       raises no request until the ``clk`` side is idle.
     - ``test=resets`` (``presetn`` while an access waits behind a load,
       then an access in the first cycle after it).

Hand-off review
---------------

The signed-off layouts were read again as a chip team reads a block at
hand-off. Rows H0 to H6 are its findings. Each was fixed at its cause in
the layout, the constraints or the records, with the RTL left as frozen.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H0
     - The locked cell bounds still rested on the first size estimate
       (26,000 cells a tile), and nothing held the outlines that the RTL
       freeze fixed.
     - Low
     - The limits bound the cells by the corrected planned size (9,300 a
       tile and 7,000 of the top's own at synthesis) and hold each outline
       as a goal on ``die_area_um2``. The README states the new bounds.
     - Sign-off ``lock``, ``size`` and ``goals`` at both levels (runs
       tile-signoff-4 and top-signoff-3).
   * - H1
     - The routed tile carried 4,430 hold buffers for 4,742 flops, with
       hold at FF +5.6 ps. The scan stitch ordered flops by location, so
       nearly every shift hop ran between two clock-gate branches, where
       sign-off gives back little of the skew.
     - High
     - The chains are re-stitched after the clock tree by clock gate, leaf
       and location, with their ports and lengths kept. The tile routes
       with 719 hold buffers.
     - ``make report-hold-repair`` (run hold-1), the scan shift check on
       the routed levels, sign-off ``slack`` (tile-signoff-4).
   * - H2
     - Case analysis held ``scan_en`` in every mode, so its tree was never
       timed. The tile's views were written from the mission constraints
       and carried no arcs of its scan inputs, so the top timed its test
       modes without the paths into the tiles' ``scan_in`` and
       ``scan_en``. The layout flow dropped every setup check from
       ``scan_en``.
     - High
     - Shift mode leaves ``scan_en`` free at both levels, so it is timed at
       the 10 ns test clock. The tile's views are written with
       ``scan_en`` free and carry the scan arcs. The flow bounds
       ``scan_en`` by the 10 ns shift clock in place of the false path.
     - Sign-off ``slack`` in shift mode at both levels, and
       ``make report-scan-paths`` (run scan-paths-1).
   * - H3
     - Each level kept a tie cell and four buffers that drove the RTL's
       tied-low scan outputs, which drove nothing after the scan stitch
       (68 drivers without parasitics in flat-1).
     - Medium
     - The scan stitch removes the cells behind each scan output that it
       takes over.
     - The flat timing check (run flat-3), which reads every driver with
       parasitics.
   * - H4
     - Global routing of the top ended with 15 tracks of overflow at the
       corners of the channels, which only the detailed router cleared.
       The 0.4 reserve on M7 left the global router less room over the
       tile columns than the 640 risers need, so the risers of the outer
       pin slices ran down the channels and turned at their corners.
     - Medium
     - M7 keeps the common adjustment, and the risers are held to M6 and
       M7. The broadcast pins keep 1.2 um clear of the tile corners. The
       global route stage stops on any overflow.
     - Top global route stage (run top-route-7: no overflow).
   * - H5
     - The top's power was read as 103.8 mW of SRAMs, and the tile's
       1.03 mW was not traced to its activity. It came from the whole
       workload run, most of which loads the event memory with the link
       stalled.
     - Medium
     - Both levels take the activity of the sustained workload's window,
       the 2,560 cycles in which every lane is valid. The plan's power
       section gives power by part and which figure each IR check used.
     - Sign-off ``power`` and ``ir`` at both levels (runs power-1,
       tile-signoff-4 and top-signoff-3).
   * - H6
     - The README had no row for the enable path and showed more than one
       picture.
     - Low
     - The README gives the enable path's routed slack beside the
       insertion delay and opens with one picture of the finished top.
       The other pictures are in the plan.
     - ``make report-enable-path`` (run enable-path-1).

Release 1.1 change
------------------

Release 1.1 adds the ``REFUSED`` register (*Dinghy-SAF interface*,
Registers) as an ECO on the released layout. The change was worked through
the same way, case by case where a count meets another request. Rows E1 to
E5 are those cases. Each is settled in the specification and covered by the
testbench run ``test=refused``, which the ECO's patch adds, and which fails
on the release 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Rule
     - Covered by
   * - E1
     - A trigger is refused in the cycle in which a clearing write takes
       effect. If the clear wins, a lost transmit is never counted.
     - High
     - The count reads 1 afterwards, as ``OVERRUN`` stays set when a
       ``STATUS`` write meets the trigger that sets it.
     - ``test=refused``, with the trigger at every offset from 1 to 64
       cycles into the write, checked against the ``STATUS`` rule at the
       same offsets.
   * - E2
     - A trigger arrives while ``rst_n`` is asserted.
     - Medium
     - It counts nothing, as it sets no ``OVERRUN``.
     - ``test=refused`` (``rst_n`` alone in mid-count, then an access in
       the first cycle after the reset ends).
   * - E3
     - ``presetn`` is asserted alone while triggers are being refused.
     - Medium
     - The count lies in the ``clk`` domain and keeps its value. Only
       ``rst_n`` and a clearing write clear it.
     - ``test=refused`` (``presetn`` alone in mid-count, then an access in
       the first cycle after it).
   * - E4
     - More than 255 triggers are refused before software reads.
     - Low
     - The count stays at 255.
     - ``test=refused`` (254, 255 and over 300 more refusals).
   * - E5
     - A write to ``0x8010`` has ``pstrb[0]`` low, or goes to a neighbouring
       address.
     - Low
     - A write with ``pstrb[0]`` low changes nothing and answers without
       error. ``0x8014`` and the other unlisted addresses still answer with
       ``pslverr``.
     - ``test=refused`` (writes with ``pstrb[0]`` low, address aliases
       and neighbours).

Release 2.0 findings
--------------------

Release 2.0 lays the tile and the top out again from release 1.1's sources
to give back power and area that the first base spent without need. Rows
N1 to N7 are the findings that it acts on, each with its cause as a report
showed it. Rows N6 and N7 were found on the way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Finding and cause
     - Severity
     - Fix
     - Covered by
   * - N1
     - The event memory's 15 SRAMs are clocked in every cycle, and their
       view charges the clock pin on each edge whatever ``ce_in`` does:
       40.4 of the 42.3 mW that the workload window gave the SRAMs, a fifth
       of the top's 201.5 mW (release 1.1's power report).
     - Medium
     - Each SRAM is clocked through a clock gate of its own, enabled in
       exactly the cycles in which its ``ce_in`` is high, with the test
       enable on ``scan_en`` (*Dinghy-SAF plan*, Event memory and APB;
       Clock).
     - The two-way assertion in the event memory's RTL, shown failing by
       the faults that hold the gate's enable low and high; the sign-off's
       power figure and goal (run sram-gating-1).
   * - N2
     - The top carried 3,500 hold buffers (292.5 um2) in the rebuilt
       release 1.1, 2,610 of them on paths from its input ports. The
       lane registers sit at the deep end of the tree, and against the
       early launch of the reference and the late, derated capture clock
       their paths from the ports were up to 40.6 ps short
       (``make report-input-hold``).
     - Medium
     - One delay cell in front of each lane register, placed with it; the
       repair adds the rest. An earlier capture clock for those registers
       was weighed and left out, since it moves the need into the tiles'
       lane pins.
     - ``make report-hold-repair`` and ``make report-input-hold`` (run
       hold-2); the flat timing check at FF.
   * - N3
     - The tile carried 719 hold buffers, 396 on its input ports, whose
       budgets gave a minimum delay of 0, and 233 on shift hops between
       two clock gates' branches (``make report-hold-repair``).
     - Medium
     - Minimum input delays from the earliest arrivals that the top
       delivers at FF, less 10 ps; one delay cell behind the buffer of each
       lane and settings port; the re-stitch of the chains finishes each
       clock gate's leaves before it moves on.
     - ``make report-hold-repair`` (run hold-2); the flat timing check at
       FF over both levels, which proves the budgets.
   * - N4
     - Neither level had spare cells, so no metal-only change could be
       made.
     - Medium
     - Ten clusters of 13 spare cells in the tile and twenty in the top,
       about 1% of each level's cells (*Dinghy-SAF plan*, Spare cells).
     - Run spares-1; the cell reports, which count them apart; the scan
       shift check, which leaves them off the chains.
   * - N5
     - ECO 1 left chain 66 at 919 flops against 912, and the top's
       own chains were stitched by location only, not on the tree.
     - Low
     - The top's chains are stitched again on the built tree, clock by
       clock, and balanced to within one flop (914 or 915 on ``clk``).
     - The scan shift check over every chain (``make check-scan-final``).
   * - N6
     - The project's flat timing check takes the reference of the port
       budgets from every ``clk`` register, the tiles' among them, while
       the sign-off times the top on the tile's view and leaves them out.
       At FF the flat reference launched the ports about 15 ps earlier, so
       the lane registers met hold at sign-off and missed it by up to
       9.4 ps flat (flat timing check).
     - Medium
     - The flow asks the lane and trigger ports for 18 ps more hold than
       the sign-off does, at a cost of about 220 hold buffers.
     - The flat timing check at FF in every mode (``make
       check-flat-timing``).
   * - N7
     - On the new tile's views the top's tree left no net early enough
       within 80 um of the SRAM strip for the SRAMs' small tree, and the
       global router left 1 to 2 tracks over its adjusted capacity in the
       south margin.
     - Low
     - The SRAM tree's root searches wider rings; up to 4 tracks of
       overflow go on to the detailed router, and the final stage stops on
       any fault that the router's check finds.
     - The top's final stage (router check) and the sign-off's routing and
       DRC checks.

Release 2.1 change
------------------

Release 2.1 refuses a trigger that comes before frame alignment and reports
it in ``STATUS.UNALIGNED`` (*Dinghy-SAF interface*, Loads and swaps,
Registers and Where requests meet). It is made as ECO 2, in the metal and via layers of release
2.0's routed top alone, from its spare cells. Rows U1 to U6 are the cases
worked through for it. Each is settled in the specification and covered by
the testbench run ``test=unaligned``, which the ECO's patch added and which
fails on the release 2.0 RTL, and the whole change by the rows' faults and
the equivalence of the routed change with the patched RTL. Release 3.0
folds the change into the sources, and the faults stand in the top's
sign-off as patches of the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Severity
     - Rule
     - Covered by
   * - U1
     - A trigger is accepted before alignment, so its swap starts at
       whatever cycle the link first sends ``lane_frame``.
     - High
     - A trigger is accepted only with ``READY`` and ``LOCKED`` both set
       at the edge that decides it. One that finds ``LOCKED`` clear is
       refused with ``OVERRUN`` and ``UNALIGNED`` set and ``REFUSED``
       counting one, whether ``READY`` is set or not.
     - ``test=unaligned`` (``ready``, ``not_ready``); faults
       ``sequencer_accept_without_locked`` and
       ``sequencer_refuse_without_locked`` in the top's sign-off (in the
       ECO's until release 3.0).
   * - U2
     - A trigger is decided at the edge that takes alignment.
     - High
     - ``LOCKED`` counts as its register holds it before that edge, so the
       trigger is refused. One decided at the next edge can be accepted.
     - ``test=unaligned`` (``edge``, ``both_edges``, and ``next_edge`` as
       the control that passes on release 2.0 too).
   * - U3
     - A clearing write of ``UNALIGNED`` meets the refused trigger that
       sets it.
     - Medium
     - ``UNALIGNED`` stays set, as ``OVERRUN`` does.
     - ``test=unaligned`` (``meeting``, at every offset from 1 to 64
       cycles); fault ``sequencer_unaligned_clear_first``.
   * - U4
     - Software clears ``UNALIGNED``, or writes bit 7 of ``STATUS`` with
       ``pstrb[0]`` low.
     - Low
     - A write of 1 with ``pstrb[0]`` high clears it, and a write with
       ``pstrb[0]`` low changes nothing.
     - ``test=unaligned`` (``clearing``, ``strobes``).
   * - U5
     - ``rst_n`` or ``presetn`` is asserted alone while ``UNALIGNED`` is
       set.
     - Medium
     - ``rst_n`` clears it and ``presetn`` alone leaves it. An access in
       the first cycle after either reset reads the rule's value.
     - ``test=unaligned`` (``clk_reset``, ``apb_reset``).
   * - U6
     - Software reads bit 7 of ``STATUS``.
     - Low
     - It reads ``UNALIGNED``. Release 2.0 and earlier read 0 there.
     - ``test=unaligned`` and ``test=reset_idle``; fault
       ``sequencer_unaligned_unread``.

Release 3.0 plan
----------------

Release 3.0 is a new base built from release 2.1's sources: ECO 2 folded
into the sources, tile budgets taken from the top as built, a bench that
reads its own cases and catches what its mutants showed it misses, and a
routed top that takes a later metal change without reworking released
wires. The plan was reviewed once before work began. Rows B1 to B5 are the
review's findings, and rows G1 to G4 name the test or run that covers each
part of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Minimum delays derived from the top as built lie above the tile's
       hand-typed port bounds in its sign-off configuration, so the
       sign-off's port check fails on them, in CI's early sign-off too.
     - High
     - ``make derive-budgets`` writes the tile's budget constraints and
       the matching port entries of its sign-off configuration as
       generated files, with the arrival reports they came from.
     - Tile early sign-off in CI and the tile's full sign-off; run
       budgets-1.
   * - B2
     - Every spare cell ``dont_touch`` would take the spare flops off the
       clock tree, since the tree builder stops at such a flop.
     - High
     - Release 2.0's rule stands: inputs tied, every spare but the flop
       ``dont_touch``, the flop on ``clk`` before the tree is built.
     - Top sign-off's clocks check; spare-cell query of run
       metal-ready-1.
   * - B3
     - The budget margin could not be derived as first stated, and
       nothing held a new top to the budgets, so a relayout could break a
       margin while flat hold still passed.
     - High
     - Margins fixed from the measured pair of release 1.1's and release
       2.0's tops at SS and FF, inputs and outputs. One derivation from
       release 2.1's top. The top is laid out on a budget view of the
       tile and closed to the committed budgets, and ``make
       check-tile-budgets`` fails when a routed top's arrival lies outside
       them.
     - Run budgets-1; ``make check-tile-budgets`` in ``make signoff``,
       seen failing in the fault script and on the first rebuild of the
       top.
   * - B4
     - Folding ECO 2 would drop its four faults, the only guards of its
       logic in the sign-off, while the bench is unlocked.
     - High
     - The four faults stand again as patches of the folded sequencer in
       the top's sign-off configuration.
     - Top sign-off's faults check (six faults).
   * - B5
     - Release 1.1's ``make signoff`` stops at the tile's lock check
       beside the present lock, since two of its locked files differ.
     - Low
     - An older release is rebuilt in a checkout without a later
       release's locked files, and the README says so.
     - README; not run.
   * - G1
     - ECO 2 folded into ``rtl/``, ``tb/``, ``model/`` and
       ``tests/cases``, and the bench reads its own cases.
     - Medium
     - At the fold's commit the sources equal release 2.1's patched copy,
       file for file, and the bench differs only in its case folder.
     - Equivalence of the top's synthesis with its RTL; bench runs of
       both levels; the comparison in ``runs/release-3.0.rst``.
   * - G2
     - The tile's budgets were untrue (``lane_data`` arrived up to 593 ps
       against a top share of 300 ps), and their minimum delays came from
       release 1.1's top.
     - High
     - Budgets derived per port group from release 2.1's top with the
       margins above; the tile laid out again to them.
     - Run budgets-1; tile sign-off; ``make check-tile-budgets``; flat
       timing over both levels.
   * - G3
     - The mutant draws with seeds 2 to 5 left survivors in released
       logic that no test caught.
     - Medium
     - A new bench run (``test=reset_transfers``) catches three of them.
       The rest have no legal input that shows them, argued in full.
     - Run mutants-2; mutant draws with the default seed and seeds 2 to
       5 on release 3.0.
   * - G4
     - The finished top kept the broadcast risers' layer rule, so a later
       detailed route reworked released nets, and the SRAM tree's root
       moved with the tile's timing.
     - Medium
     - The finishing stage drops the rule before the final database is
       written. The SRAM tree hangs on the event memory's own branch of
       the register tree.
     - ``make check-route-rework`` in ``make signoff``, and ``make
       check-route-rework-rule`` with the rule left in; run
       metal-ready-1.
