Dinghy-SAF integration notes
============================

Dinghy-SAF (``saf_top``) is an ASAP7 hard macro that sits between the link
receiver from the front-end die and the cable serializer. It takes 64 lanes
of 10-bit samples on its south edge and gives four 14-bit sum lanes on its
north edge, and you program it over APB4 on its east edge. It runs at
1.0 GHz on ``clk``, which it shares with the receiver and the serializer,
and its APB port runs on an asynchronous ``pclk`` of 100 MHz. The ports,
registers and cycle behaviour are specified in *Dinghy-SAF interface*, and
the floorplan and clocking are derived in *Dinghy-SAF plan*.

Both levels of release 3.0 are signed off: the tile and the top passed the
sign-off in run release-3.0-record, and their release run is run
release-3.0 (see the runs table).
Each figure in these notes names the run that made it. The runs are listed
in the runs table of the repository, and a later layout can move the
slack and latency figures.

Release 3.0
-----------

Release 3.0 is a new base of the tile and the top, laid out again from
release 2.1's sources, in which the change of ECO 2 is now part of the RTL.
Its function is release 2.1's, and its ports, pin positions, pin order and
outline are release 1.1's, as in every release since. What changes for
you:

- No pin, port or outline changes, and the sign-off's frozen check shows
  it against the same table of release 1.1's pins.
- Both levels are laid out again, so the GDS, LEF, Liberty, netlist and
  SPEF views of the tile and of the top are all new. Take them all from
  one ``make handoff`` run.
- The trigger rule of release 2.1 (``STATUS.LOCKED`` before the first
  trigger, refused triggers reported in ``STATUS[7]`` ``UNALIGNED``) is
  part of the base. Software written for release 2.1 runs unchanged.
- The top's scan chains are stitched again: chains 64 and 65 hold 915
  flops and invert, chain 66 holds 914 and chain 67 94 (see Scan).
  Regenerate your patterns.
- Every spare cell is unused again: 260 in the top and 130 in each tile,
  at release 2.0's places (see Spare cells).
- The tile's port budgets are now taken from the top as built, and the
  clock tree of the top is new, so the clock-latency report is new too
  (see Clocks).

Release 2.1
-----------

Release 2.1 is release 2.0 with one change of function, made in the metal
and via layers alone (ECO 2). A trigger is now accepted only when
``STATUS.READY`` and ``STATUS.LOCKED`` are both set, and a trigger that
comes before frame alignment is refused and reported in the new bit
``STATUS[7]`` ``UNALIGNED`` (*Dinghy-SAF interface*, Loads and swaps and
Registers). What changes for you:

- No pin, port, outline or base layer changes. Every cell of release
  2.0's top keeps its master and place, fill and taps included, and the
  tiles are not touched. The masks below M1, M1 itself and M8, M9 and V8
  keep release 2.0's; the change redraws metal M2 to M7 and vias V1 to V6
  (the mask comparison of run eco2-record lists them layer by layer).
- The top's netlist, SPEF, Liberty and GDS are new. Take them all from one
  ``make handoff ECO=eco2`` run. The tile's views are release 2.0's.
- Software must wait for ``STATUS.LOCKED`` as well as ``STATUS.READY``
  before its first trigger. A trigger that finds ``LOCKED`` clear sets
  ``OVERRUN`` and ``UNALIGNED`` and counts in ``REFUSED``.
- Scan chain 65 holds one flop more (915) and now inverts, because the
  spare flop that holds ``UNALIGNED`` joins it (see Scan). Regenerate your
  patterns for it.
- Eight of the top's 260 spare cells are used (see Spare cells). The
  tiles' 130 are all left.

Release 2.0
-----------

Release 2.0 is a new base of the tile and the top, laid out again from the
sources of release 1.1 (release 1.0 with the ``REFUSED`` register of ECO 1,
*Dinghy-SAF interface*, Registers). Its function, ports, pin positions,
pin order and outline are those of release 1.1, so your floorplan takes it
without change. What changes for you:

- The GDS, LEF, Liberty, netlist and SPEF views are new. Take them all from
  the same ``make handoff`` run.
- The clock-latency report is new. Clock the receiver and the serializer
  against it as before.
- Each SRAM of the event memory is clocked through a clock gate of its own,
  so the block draws less power (see Power).
- Both levels hold spare cells for a later metal-only change (see Spare
  cells).
- The top's own scan chains are stitched again along the clock tree and
  balanced, so chains 64 to 66 hold 914 or 915 flops and chain 67 holds 94
  (see Scan).

A table of release 1.1's pins and outline, generated from its routed top,
is kept with the flow. The sign-off's frozen check compares the routed top
of release 2.0 with a start layout written from that table alone, and it
fails if a port, a pin shape, the order of the pins along an edge, or the
die or core differs. The floorplan stage makes the same comparison for the
signal pins and stops at any difference. The check does not judge the
``VDD`` and ``VSS`` pins, whose M9 shapes follow from the bump pattern,
which is unchanged.

Outline and pins
----------------

The die is 464.508 x 309.690 um (143,853.48 um2, 1.5:1). The block routes
its signals on M2 to M7 and uses M8 and M9 for its own supply straps, so
no routing layer is free over it. Keep your own wires off the block and
reach its pins from outside the die edge.

Every signal pin is on the die edge, on M5 along the south and north edges
and on M4 along the east and west edges. The tables give each edge's pins
in their order along the edge, with x measured from the west edge and y
from the south edge.

.. list-table:: South edge, M5, from west to east
   :header-rows: 1

   * - Pins
     - Position (x)
     - Pitch
   * - ``lane_data[0]`` to ``lane_data[159]``, under tile column 0
     - 13.308 to 92.988 um
     - 0.501 um
   * - ``lane_data[160]`` to ``lane_data[319]``, under column 1
     - 105.468 to 185.148 um
     - 0.501 um
   * - ``lane_frame``, ``lane_valid``, ``clk``, ``rst_n``, in the channel
       between columns 1 and 2
     - 186.924, 189.900, 192.876, 195.900 um
     -
   * - ``lane_data[320]`` to ``lane_data[479]``, under column 2
     - 197.628 to 277.308 um
     - 0.501 um
   * - ``lane_data[480]`` to ``lane_data[639]``, under column 3
     - 289.788 to 369.468 um
     - 0.501 um

.. list-table:: North edge, M5, from west to east
   :header-rows: 1

   * - Pins
     - Position (x)
     - Pitch
   * - ``sum_data[0]`` to ``sum_data[13]`` (sum lane 0), over column 0
     - 15.900 to 90.396 um
     - 5.730 um
   * - ``sum_data[14]`` to ``sum_data[27]`` (lane 1), over column 1
     - 108.060 to 182.556 um
     - 5.730 um
   * - ``sum_frame``, ``sum_valid``
     - 188.412, 194.364 um
     -
   * - ``sum_data[28]`` to ``sum_data[41]`` (lane 2), over column 2
     - 200.220 to 274.716 um
     - 5.730 um
   * - ``sum_data[42]`` to ``sum_data[55]`` (lane 3), over column 3
     - 292.380 to 366.876 um
     - 5.730 um

.. list-table:: East edge, M4, from south to north
   :header-rows: 1

   * - Pins
     - Position (y)
     - Pitch
   * - ``trig``, ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``pready``, ``pslverr``, ``paddr[0]`` to ``paddr[15]``,
       ``pstrb[0]`` to ``pstrb[3]``, ``pprot[0]`` to ``pprot[2]``,
       ``pwdata[0]`` to ``pwdata[31]``, ``prdata[0]`` to ``prdata[31]``
     - 2.700 to 306.972 um, 95 pins
     - 3.237 um

.. list-table:: West edge, M4, from south to north
   :header-rows: 1

   * - Pins
     - Position (y)
     - Pitch
   * - ``scan_en``, ``test_mode``, then ``scan_in[n]`` and ``scan_out[n]``
       in turn for ``n`` = 64 to 67, beside the south margin
     - 3.084 to 39.036 um
     - 3.996 um
   * - ``scan_in[n]`` and ``scan_out[n]`` in turn for the chains of tiles
       0, 4, 8 and 12 (``n`` = 0 to 3, 16 to 19, 32 to 35, 48 to 51),
       beside tile row 0
     - 41.868 to 93.660 um
     - 1.680 um
   * - The same for tiles 1, 5, 9 and 13, beside row 1
     - 103.260 to 155.052 um
     - 1.680 um
   * - The same for tiles 2, 6, 10 and 14, beside row 2
     - 164.652 to 216.444 um
     - 1.680 um
   * - The same for tiles 3, 7, 11 and 15, beside row 3
     - 226.044 to 277.836 um
     - 1.680 um

``VDD`` and ``VSS`` are pins on M9. Each is a set of vertical straps 1.6 um
wide over the whole core height, one strap of each supply every 8.64 um,
and the two supplies alternate 4.32 um apart.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Domain
   * - ``clk``
     - South edge
     - 1.0 ns in mission mode, 10 ns in scan capture and shift
     - Link, tiles, event memory, sequencer
   * - ``pclk``
     - East edge
     - 10 ns in every mode
     - APB port, asynchronous to ``clk``

The block's clock tree runs from the ``clk`` pin through the top's tree to
each tile's clock pin and on through the tile's own tree, which has one
clock-gating level. Over every register of both levels the insertion delay
is 449.6 to 535.7 ps at SS with the 5% late derate, and 283.5 to 348.8 ps
at FF (run release-3.0-record, flat timing check). The skew over both levels
is 86.1 ps at SS and 65.3 ps at FF. The limits are 595 ps of insertion delay
and 100 ps of skew.

The receiver and the serializer share ``clk`` with the block and have no
synchronizers, so you must balance their registers against the block's
clock latency. The block's port budgets count from the sign-off's
reference: the mean clock arrival over the block's own ``clk`` registers,
the tiles' registers, the SRAMs and the clock gates left out. Clock your
registers that talk to the block so that they see the edge at the time of
the ``clk`` pin plus that mean arrival. The block gives its first registers
no offset of their own: they hang on the same tree as its other registers.
The clock-latency report in the hand-off views gives the arrival at every
corner, and ``make handoff`` writes it with the other views. In the routed
top of release 3.0 the reference is 467.9 ps at SS and 297.4 ps at FF, and
the 2,764 ``clk`` registers arrive between 475.9 and 535.7 ps at SS (the
top's final stage and the flat timing check, run release-3.0-record). These figures count the
sign-off's driving cell on the clock pins; the clock-latency report of the
hand-off views counts none and reads about 10 ps less.

The lane and trigger inputs meet hold at FF with at least 23.9 ps against
that reference and a minimum input delay of 0 (flat timing check, run
release-3.0-record). The project's flat check takes the same reference as
the sign-off, and the flow asks these ports for no more hold than the
sign-off does.

Port budgets
------------

Each budget is the share of the period that the block leaves to your
logic, counted from the mean clock arrival at the block's port registers.
Minimum input and output delays are 0.

.. list-table:: Budgets by mode
   :header-rows: 1

   * - Ports
     - ``func``
     - ``capture``
     - ``shift``
   * - ``lane_data``, ``lane_frame``, ``lane_valid``, ``trig``
     - Input delay 500 ps on ``clk``
     - 500 ps
     - 500 ps
   * - ``sum_data``, ``sum_frame``, ``sum_valid``
     - Output delay 400 ps on ``clk``
     - 400 ps
     - 400 ps
   * - APB requests (``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``pstrb``, ``pprot``)
     - Input delay 4 ns on ``pclk``
     - 4 ns
     - 4 ns
   * - APB responses (``prdata``, ``pready``, ``pslverr``)
     - Output delay 4 ns on ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in[66:0]``, ``scan_out[66:0]``
     - 200 ps in and out on ``clk``, not used
     - 2 ns in and out on ``clk``
     - 2 ns in and out on ``clk``
   * - ``scan_in[67]``, ``scan_out[67]``
     - 2 ns in and out on ``pclk``, not used
     - 2 ns in and out on ``pclk``
     - 2 ns in and out on ``pclk``
   * - ``scan_en``
     - Held at 0
     - Held at 0
     - Input delay 2 ns on ``clk``
   * - ``test_mode``
     - Held at 0
     - Held at 1
     - Held at 1
   * - ``rst_n``, ``presetn``
     - Asynchronous, no budget
     - No budget
     - No budget

The worst slack at the ports of the routed top, timed flat over the routed
tiles, is given below (run release-1.0, in ps). It shows how much of each
budget the block leaves unused.

.. list-table:: Port slack in ``func``
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
   * - Lanes and ``trig``
     - +90.7
     - +9.5
   * - Sums
     - +246.1
     - +65.3
   * - APB requests
     - +5,432.5
     - +10.3
   * - APB responses
     - +5,662.0
     - +58.5

There is no backpressure on either side, and a stall (``lane_valid`` low)
needs no handshake. The block holds its
pipeline and makes one output cycle with ``sum_valid`` low for every
stalled input cycle, so the serializer must take a sum only where
``sum_valid`` is high. Latency from a frame start on the lanes to
``sum_frame`` is 43 cycles without stalls, and the upstream delays are
calibrated to it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each passes a two-flop synchronizer of its own clock on both edges, and
each is also synchronized into the other clock, so both clocks must run
while a reset is held. In the core, the synchronized ``rst_n`` passes two
more register stages to reach every tile and margin, four ``clk`` cycles
in all.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - Sequencer, registers, frame lock and loaded state, not the event
       memory
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - APB port
     - 4 ``pclk`` cycles and 16 ``clk`` cycles

The interface specification defines each reset alone, in the middle of
traffic, and both together, and puts no order between them. At power-up,
start both clocks, hold both resets for at least their minimum lengths,
and then release them. After ``rst_n`` you must write ``START`` before the first
trigger, and sums are valid again only once a started event has been
triggered and has reached the output. ``presetn`` alone leaves the
sequence running. An APB transfer that meets a reset ends as
*Dinghy-SAF interface*, Resets, states, with ``pslverr`` while the ``clk``
side is in reset.

Registers
---------

The address map, the registers and the rules for loads, triggers and
swaps are in *Dinghy-SAF interface*, Registers and Events and triggers.
The event memory takes 16 events of 16 rows, written as 32-bit words.

Power
-----

The supply nets are ``VDD`` and ``VSS`` at 0.7 V. You feed the block from
bumps on M9, each a 16 um pad over the M9 straps of its supply. There are
110 ``VDD`` and 109 ``VSS`` bumps:

- over the tiles and margins, a checkerboard at 25 um from (25, 25) um to
  (350, 300) um, ``VDD`` where the sum of the column and row numbers is
  even, counted from 0 at (25, 25) um;
- over each of the three SRAM columns (x = 398.504, 424.232 and
  449.960 um), one line at 17.5 um from y = 17.5 um to 297.5 um, the
  supplies taking turns, the first and third column starting with ``VDD``
  and the middle one with ``VSS``.

The bump list, as the sign-off feeds it (three points 6 um apart on each
strap of the bump's supply under its pad), is ``signoff/saf_top_power.toml``,
written by the power-grid script. The static drop limit of 3% per rail is
shared as 0.3% in the tile and 2.7% in the top. The drop of the chip's grid
up to the bumps is outside that budget and belongs to your power plan.

Power is given at TT (0.7 V, 25 C) on the sustained workload, in which
every lane is valid in every cycle. The sign-off's power and IR checks
take the activity of that workload's 2,560 valid cycles. The figures below
are from run release-2.0-record; figures that rest on the SRAM's
typical-only view are estimates. Release 2.0 clocks each SRAM through a
clock gate of its own, which took the SRAMs' views from 42.3 to 3.5 mW
(run sram-gating-1).

.. list-table:: Power by part
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - 16 tiles, each at its own sign-off figure
     - 16 x 3.99 = 63.8 mW
     - release-2.0-record
   * - The top's own cells
     - 47.4 mW
     - release-2.0-record
   * - 15 SRAMs at their view's figure, clock gated
     - 3.5 mW
     - release-2.0-record
   * - 15 SRAMs, the 3 mW each that the sign-off adds
     - 45.0 mW
     -
   * - Total as the top's sign-off counts it
     - 159.7 mW (201.5 mW in release 1.1)
     - release-2.0-record

The tile's IR check read 0.202% (limit 0.3%) and the top's 0.916% (limit
2.7%), with each tile loaded at its own run's power (run
release-2.0-record).

Spare cells
-----------

Both levels hold clusters of spare gates that a metal-only change can use:
10 clusters in each tile and 20 in the top. A cluster has two ``INVx2``, two
``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one
``OAI22x1``, one ``AO22x1`` (a two-input multiplexer with one of the
inverters on its select, since the kit has no multiplexer cell) and one
``SDFHx1`` scan flop, all of the LVT library, and a ``TIELOx1`` that ties
every input of the cluster low.

Their instances are named ``spare_N_KIND_M`` (for example
``spare_3_nand2_0``), and the tie net of cluster ``N`` is ``spare_N_low``.
Every output of an unused spare is open. To use a gate, move its inputs off
the tie net onto the nets that you need. The spare flops are clocked by
``clk`` through the clock tree, with D, SI and SE tied low, and they are on
no scan chain until a change uses them. In the tile the clusters stand on
a grid over the core. In the top, eight stand in the south margin, eight
in the north margin and four in the gaps between the SRAM rows, clear of
the channels between the tiles and of the SRAM halos. The record of run spares-1 lists the place of every cluster.

In release 3.0 every spare cell is unused, 260 in the top (20 of them
flops) and 130 in each tile, at release 2.0's places (run metal-ready-1).
Release 2.1 had used eight of the top's spares for ECO 2, whose logic is
now synthesized with the rest of the sequencer.

Scan
----

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz
   * - ``capture``
     - 0
     - 1
     - Both at 100 MHz
   * - ``shift``
     - 1
     - 1
     - Both at 100 MHz

The block has 68 chains on ``scan_in[67:0]`` and ``scan_out[67:0]``, all on
the west edge. Chains ``4t`` to ``4t+3`` run through tile ``t``, chains 64
to 66 through the top's ``clk`` registers and chain 67 through its
``pclk`` registers. No chain crosses between clocks. Each chain shifts on
the rising edge of its own clock, and you shift both clocks together at
100 MHz. Every scan flop has an inverting output, so a chain with an odd
number of flops inverts.

The project's scan shift check counted the chains of the routed block of
release 3.0 in run release-3.0-record. ``UNALIGNED`` is an ordinary
register of the sequencer in release 3.0 and is stitched like the others.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Inverts
   * - ``4t`` and ``4t+2`` of each tile ``t``
     - ``clk``
     - 1,185
     - Yes
   * - ``4t+1`` and ``4t+3`` of each tile
     - ``clk``
     - 1,186
     - No
   * - 64
     - ``clk``
     - 915
     - Yes
   * - 65
     - ``clk``
     - 915
     - Yes
   * - 66
     - ``clk``
     - 914
     - No
   * - 67
     - ``pclk``
     - 94
     - No

A full load of the longest chain takes 1,186 shift cycles, 11.86 us at
100 MHz. ``scan_en`` drives the test pin of every clock gate, so all gates
are open while the chains shift. In ``shift`` mode ``scan_en`` is not held
by case analysis but timed as an input of the 10 ns test clock, with a
budget of 2 ns (20% of the period) like the chains' own inputs, so it may
change in any test clock cycle, including the one before a capture edge. In ``test_mode`` the reset synchronizers are
bypassed and the resets act directly on the registers, so hold ``rst_n``
and ``presetn`` steady while you pulse the clocks.

Hand-off views
--------------

``make handoff`` writes the views that you integrate from the routed
layouts of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Merged layout of the top with its 16 tiles. The kit ships no layout
       of ``fakeram_256x64``, so the 15 SRAMs stay black boxes in it.
   * - LEF
     - Abstract of ``saf_top`` with its signal pins, obstructions and the
       ``VDD`` and ``VSS`` pins on M9
   * - Liberty
     - Timing views at SS (0.63 V, 100 C), TT and FF, written one corner
       per session from constraints without ``set_driving_cell``
   * - Netlist
     - Routed Verilog netlist, with the tile as a module of its own
   * - SPEF
     - Extracted parasitics of the top and of the tile, for flat timing
       with each tile instance named by its path
   * - SDC
     - One set of constraints per mode: ``func``, ``capture`` and
       ``shift``
   * - Clock-latency report
     - Clock arrival at the port registers and over the block, one corner
       per session, for balancing the receiver's and the serializer's
       clocks

Timing figures in the Liberty that rest on the SRAM's typical-only view are
estimates, because the SRAM timing is only derated by 10% in the
constraints.

What sign-off did not check
---------------------------

- The SRAM (``fakeram_256x64``) has no layout in the kit. DRC and LVS take
  it as a black box with its LEF pins, its timing view is typical only and
  is derated by 10% in the constraints instead of being timed at SS and FF,
  and its power comes from that view, so the SRAM power and the drop over
  the SRAM columns are estimates.
- The DRC deck ran on a sample of 292 of the top's 1,457 windows
  (top-signoff-3). The rest of the die was not checked for DRC at the top.
- The kit has no antenna rules, so no antenna check ran, and no
  device-level LVS deck, so LVS traced the layout's metal and vias to the
  cells' pins without extracting devices.
- The top's sign-off times each tile by its Liberty view. Timing across
  both levels, with the insertion delay and skew over both, comes from the
  project's own flat timing check (run release-1.0).
- Crosstalk. The sign-off times both levels on extracted parasitics
  without crosstalk, and the top was laid out and repaired without it
  (the router's aim with switching neighbours left out, and without the
  cures of nets that neighbours throw), while the tile was laid out with
  the router's coupling-aware aim. Timed with neighbours counted on the
  router's own extraction (run crosstalk-1), the finished top misses setup
  by up to 301.5 ps and hold by up to 31.9 ps, on its long nets over the
  tiles, the broadcast risers and the lanes among them, and the tile
  misses setup by 18.1 ps. No glitch or noise analysis ran at either
  level. The chip's own analysis should take the top's nets into and over
  the tiles, the tile resets and ``advance`` first.
- The drop is static. Glitch power is left out of the power figures, and
  current density is not judged, because the kit states no current limit.
