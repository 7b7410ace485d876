Dinghy-SAF plan
===============

Dinghy-SAF is the element-to-subaperture routing fabric of a 1,024-element
matrix-array probe. Every ``clk`` cycle it takes one 10-bit sample from each
of 64 lanes, routes the samples through a time-space-time Clos network and
sums them into 64 subapertures per 16-cycle frame. The sums leave on four
14-bit lanes. The block is an ASAP7 hard macro that closes at 1.0 GHz at SS
(0.63 V, 100 C), with hold met at FF.

This plan specifies the block's structure, floorplan and clocking. What is
seen at the ports and registers, and the outcome wherever requests meet, is
specified in *Dinghy-SAF interface*, which you should read first. Where the
two differ, the interface specification wins.

Design
------

The design is built at two levels. The tile is hardened once and placed
sixteen times by the top.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - tile
     - ``saf_tile``
     - Four lanes of the network, their settings banks and their sum
   * - top
     - ``saf_top``
     - 16 tiles, link input stage, broadcast trunks, sum output stage,
       event sequencer, 15 SRAMs and the APB4 port

Tile ``t`` serves lanes ``4t`` to ``4t+3`` and produces subapertures ``4t``
to ``4t+3``. The network has three stages.

#. Ingress. Each lane has a ping-pong interchanger of 2 x 16 words of
   10 bits. One bank is written in slot order while the other is read at
   the slot addresses of the settings.
#. Middle. The top broadcasts all 64 ingress outputs (640 bits, lane ``l``
   bit ``b`` at ``bcast_in[10l+b]``) to every tile. Each tile has
   ``SELECTS`` 64:1 selects, whose code changes every slot.
#. Egress. Each select feeds a ping-pong interchanger of its own, read at
   the slot addresses of the settings. A member bit per select and slot
   forces the member to zero. A four-input adder tree and a four-slot
   accumulator give one 14-bit sum every four cycles.

``SELECTS`` is set in the RTL package. It is 4, and 3 is accepted. With 3
selects a subaperture has up to 12 members, and sum throughput is
unchanged. The first synthesis came out below the estimate with 4 selects
(see Sizing), so 4 is kept. The settings word of one tile
for one slot is 60 bits (4 x 4 ingress addresses, 4 x 6 select codes,
4 x 4 egress addresses and 4 member bits).

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``capture`` and ``shift``
     - Link, tiles, SRAMs and sequencer
   * - ``pclk``
     - 10 ns in every mode
     - APB4 port and its registers, asynchronous to ``clk``

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Mission mode
   * - ``capture``
     - 0
     - 1
     - Scan capture at 100 MHz, reset synchronizers bypassed
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both edges of each reset pass through a two-flop synchronizer of its own
clock (``saf_sync``), whose flops have no asynchronous clear. Each reset is
also synchronized into the other clock, where the APB handshake needs it.
Every other register has a synchronous reset or none, and data-path
registers (interchanger words, settings, pipeline data) have none. Because
the assertion is synchronized too, the clocks must run while a reset is
held.

While the synchronized ``rst_n`` is asserted, ``valid_q`` is forced high
(its input is ``lane_valid`` ORed with the reset), so every clock gate is
open and every gated control register sees the reset even on an idle link.

Each reset must be held long enough for every clock, pipeline and handshake
that it clears. The lengths are stated in *Dinghy-SAF interface*, Resets,
and are derived here.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Cycles
     - Reason
   * - ``rst_n``
     - 64 ``clk``
     - Four cycles carry the reset to every register of the domain (the
       synchronizer, the stage that forces ``valid_q``, and the copies for
       the tiles and the margins). An APB access that was already waiting
       is then answered with an error within about five cycles. The
       remaining cycles are margin.
   * - ``rst_n``
     - 4 ``pclk``
     - The APB port sees the ``clk`` reset through a two-flop synchronizer
       in ``pclk`` and refuses transfers from the next cycle on. One cycle
       is margin.
   * - ``presetn``
     - 4 ``pclk``
     - Two cycles for the synchronizer and one to drive ``pready`` low and
       drop the request. One cycle is margin.
   * - ``presetn``
     - 16 ``clk``
     - The ``clk`` side sees ``presetn`` through a synchronizer of its own
       (two cycles) and cancels a queued access. The reset must then last
       until the dropped request has crossed back through the request
       synchronizer, so that no stale request is taken after the release.
       In ``func`` the 4 ``pclk`` cycles (40 ns) already give 40 ``clk``
       cycles, so this length binds only where ``clk`` runs below 400 MHz.

Pipeline and latency
--------------------

The table counts clock edges in advancing cycles, with edge 0 where slot 0
of frame N is at the lane pins. Every tile output is a register, and a
stall adds its own cycles to the count.

.. list-table:: Pipeline of frame N
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - ``lane_q``, ``valid_q``, ``frame_q``
     - Top, south margin
   * - 2 to 17
     - Ingress word write, slots 0 to 15
     - Tile
   * - 18 to 33
     - Ingress output register, slots 0 to 15
     - Tile
   * - 19
     - Broadcast trunk register, slot 0
     - Top, trunk in the south or north margin
   * - 20
     - Middle register (select code used in the cycle from edge 19 to 20)
     - Tile
   * - 21 to 36
     - Egress word write
     - Tile
   * - 37
     - Egress output register, slot 0
     - Tile
   * - 38
     - Adder tree register, slot 0
     - Tile
   * - 39 to 41
     - Partial sum of slots 0 to 2
     - Tile
   * - 42
     - Sum register, partial sum plus slot 3, held for four cycles
     - Tile
   * - 43 to 46
     - Sum output register, tiles ``4k`` to ``4k+3`` in turn on lane ``k``
     - Top, north margin

The two limits of the statement of work are met as follows.

.. list-table:: Latency against the limits
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - Frame start at the lane pins to ``sum_frame``
     - 43
     - 64
   * - Ingress output (edge 18) to middle register (edge 20)
     - 2
     - 5

Because every tile holds its sum register for four cycles, the top needs
only a 4:1 select per sum lane. Sum lane ``k`` carries tiles ``4k`` to
``4k+3`` in turn.

Advance and clock gating
------------------------

``lane_valid`` is registered once at the top as ``valid_q``. Copies of that
register, clocked on the same edge, may be added to cut its fanout. In the
next cycle ``valid_q`` advances or holds every counter, interchanger,
pipeline register, accumulator and bank pointer, in every tile and in the
top's trunk and sum stages. It reaches each tile on the port ``advance``.
``lane_q`` and ``valid_q`` themselves capture every cycle.

There is one level of clock gating (``saf_clock_gate``). Each data-plane
register group has one gate, whose enable is ``advance`` ANDed with the
group's local enable (the write select of an interchanger word, for
example). No gate drives another gate. Two groups are not stalled, the
shadow settings rows and the trigger capture. The gates of the shadow rows
take the decoded ``cfg_write`` alone, because the sequencer does not stall
and a dropped write would go unnoticed.

Only the bank-pointer flips wait for advancing cycles. The output cycle
that a stall makes has ``sum_valid`` and ``sum_frame`` low, so the
serializer takes each sum once.

Settings, swap and sequencer
----------------------------

Each tile holds two banks of 16 x 60-bit settings, the active bank and the
shadow bank. The register-level rules for loads, triggers, swaps and
pending ``START`` writes are in *Dinghy-SAF interface*, Events and
triggers, and are not repeated here.

Each stage keeps its own bank pointer and flips it where frame N first uses
its settings:

- the ingress read at edge 18
- the select code in the cycle before edge 20
- the egress read and member bits at edge 37

Every frame is therefore routed by exactly one event. Once the egress
pointer has flipped, the sequencer loads the next event into the new shadow
bank. The load uses a 60-bit bus shared by all tiles (``cfg_data``,
``cfg_slot``) and one write strobe per tile (``cfg_write``). The sequencer
reads one SRAM row every 16 cycles into a row register, and the 256 tile
writes run back to back after a start of three cycles. The interface
specification bounds the load at 272 cycles, and the reference model
accepts a case only if it gives the same result for a load of 256 and of
272 cycles.

The minimum trigger interval follows from that chain. A trigger is taken
two cycles after it is high, the swapped frame starts within 16 valid
cycles, the old event leaves the egress stage 40 valid cycles later, and
the load takes at most 272 cycles. That is 2 + 16 + 40 + 272 = 330 cycles
without stalls, plus one for each stalled cycle before the load starts.
A trigger that keeps this distance is always accepted. To trigger sooner,
poll ``STATUS.READY``.

Event memory and APB
--------------------

The event memory is 15 SRAMs of 256 x 64 bits (``fakeram_256x64`` of the
ASAP7 platform) behind the wrapper ``saf_sram``. Row ``r = 16e + y`` holds
the 960 settings bits of event ``e`` for slot ``y``, tile ``t`` at bits
``60t+59`` to ``60t``, and SRAM ``k`` holds bits ``64k+63`` to ``64k``.
The SRAM read data is registered before it is used. The platform's model
ORs each write into the old word and drives its output unknown while
``ce_in`` is low, so the project's simulation model of the macro overwrites
instead. The platform's Liberty for this macro is typical only, so timing
through it is derated by 10% and every figure that rests on it is an
estimate.

The APB4 port runs on ``pclk``. A memory access crosses to ``clk`` by a
request and acknowledge handshake, and ``pready`` stays low until the
``clk`` side answers. A write is a read-modify-write of the 64-bit SRAM
word in the ``clk`` domain, merged under ``pstrb``. The sequencer has
priority at the SRAMs, so an access waits while a load runs. The address
map and registers are in *Dinghy-SAF interface*, Registers.

Floorplan
---------

Tile
~~~~

The tile outline is derived from the cell area after the scan swap, at 56%
core utilization and a 1.5:1 landscape outline. Scan flops are counted even
though they are swapped in after the floorplan, because an outline sized
without them leaves too little room for the rest of the logic (finding R8
in *Dinghy-SAF design review*). With the cell area :math:`A_{cells}` and
the core margin :math:`m` (0.54 um), the die height :math:`H` solves

.. math::

   (1.5\,H - 2m)(H - 2m) = \frac{A_{cells}}{0.56}

and is rounded to whole rows (0.27 um). The die width is :math:`1.5\,H`,
rounded to whole sites (0.054 um). The plan's first figure came from the
estimate of 26,000 cells without a core margin. The floorplan script
recomputes the outline from every new netlist.

.. list-table:: Tile outline
   :header-rows: 1

   * - Item
     - Plan figure
     - First floorplan
   * - Flops, as SDFHx1 at 0.3645 um2
     - 4,800 (interchangers 2,560, settings 1,920), 1,750 um2
     - 4,742, 1,728 um2
   * - Clock gates, ICGx1 at 0.2624 um2
     - About 300, 79 um2
     - 105, 28 um2
   * - Other cells
     - About 20,900 at an assumed 0.092 um2 (NAND2xp5 is 0.058 um2 and
       AO22x1 0.131 um2), 1,920 um2
     - About 4,460, 573 um2
   * - Cell area after the scan swap
     - 3,750 um2
     - 2,328.5 um2, measured at the first synthesis, see runs/
   * - Core area
     - 6,700 um2
     - 4,143.8 um2 (79.11 x 52.38 um), 56.2% after rounding
   * - Die
     - 100 x 67 um
     - 80.19 x 53.46 um, 198 rows

The tile is organized as ten bit slices along its long axis. Each slice
holds the select trees, middle registers and egress words of one bit.
Ingress interchangers sit at the west end, and the adder and accumulator at
the east end.

.. list-table:: Tile pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - South long edge (side A)
     - M5
     - 355: ``bcast_in[319:0]`` (lanes 0 to 31), ``cfg_data[29:0]``,
       ``cfg_slot``, ``cfg_write``
   * - North long edge (side B)
     - M5
     - 350: ``bcast_in[639:320]`` (lanes 32 to 63), ``cfg_data[59:30]``
   * - West short edge
     - M4
     - 85: ``lane_data``, ``lane_frame``, ``swap``, ``advance``, ``clk``,
       ``rst_n``, ``bcast_out``
   * - East short edge
     - M4
     - 25: ``sum_data``, ``sum_frame``, ``sum_valid``, ``scan_en``,
       ``scan_in``, ``scan_out``

The broadcast pins are ordered by bit, then lane, so the 64 inputs of each
select bit come from the tenth of each long edge that lies over its bit
slice. The settings pins are shared out over the slices. On the south edge
355 pins in 80.19 um are one every 0.23 um, or 4.7 M5 tracks (0.048 um
pitch) a pin, from which the tracks under the tile's M5 straps are kept
clear.

.. figure:: images/saf_tile_placed.png
   :width: 480
   :alt: The placed tile, registers coloured by module

   The placed tile. Registers are coloured by module (ingress blue, middle
   orange, egress green, settings purple, accumulator red, control yellow),
   other logic grey, pins red.

.. figure:: images/saf_tile_final.png
   :width: 480
   :alt: The routed tile without fill

   The routed tile without fill, clock buffers in white.

Top
~~~

.. figure:: images/saf_top_placed.png
   :width: 480
   :alt: The placed top, with its 16 tiles in four columns and the SRAMs in the east strip

   The placed top, tiles in blue and SRAMs in purple.

The top places the tiles in 4 columns and 4 rows. Column ``c`` holds tiles
``4c`` to ``4c+3``, row 0 at the south, and rows 1 and 3 are mirrored about
the x axis. With rows mirrored, the two tile edges that face each
horizontal channel take the same half of the bus, so half A is dropped in
the south margin, channel 2 and the north margin, and half B in channels 1
and 3.

The height follows from the tile and the margins, and the width from the
1.5:1 outline. The east strip takes the width that the array leaves.
Channels and margins are rounded to the grid that keeps every tile pin on a
top track. The plan figures leave out the core margins.

.. list-table:: Top outline
   :header-rows: 1

   * - Dimension
     - Arithmetic
     - Plan figure
     - First floorplan
   * - Height
     - Core margins (2 x 1.08) + south margin (40) + 4 tile heights + 3
       horizontal channels (8) + north margin (30)
     - 362 um
     - 309.69 um
   * - Width
     - 1.5 x height
     - 540 um
     - 464.51 um
   * - East strip
     - Width less the core margins, five vertical channels (12) and four
       tile widths
     - 80 um
     - 81.70 um

.. list-table:: Top regions
   :header-rows: 1

   * - Region
     - Contents
   * - Tile array
     - 4 x 4 tiles at a pitch of 92.16 um (columns) and about 61.4 um (rows),
       vertical channels of 11.97 um on both sides of every column,
       horizontal channels of 7.93 um
   * - South margin, 40 um
     - Lane pins, ``lane_q``, the ``valid_q`` copies, ``frame_q``, and the
       half-A trunk (lanes 0 to 31)
   * - North margin, 30 um
     - Sum output registers and the half-B trunk (lanes 32 to 63)
   * - East strip, 82 um
     - Sequencer and ``cfg`` bus driver (about 20 um wide), 15 SRAMs in
       three columns of five with 9 um between columns and about 61.5 um
       between rows, pins facing west, and the APB logic (5 um wide) at the
       east edge

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``lane_data[639:0]`` in lane order, each column's 160 bits under that
       column, then ``lane_frame``, ``lane_valid``, ``clk`` and ``rst_n``
       under the channel between columns 1 and 2
   * - North
     - ``sum_data[55:0]`` over the columns that feed each lane,
       ``sum_frame``, ``sum_valid``
   * - East
     - ``trig``, the APB4 port, ``pclk``, ``presetn``
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in[67:0]``, ``scan_out[67:0]``

The tiles own M1 to M6, so the top carries each broadcast bit up every
column on M7, over the tiles, at the x position of its pin. Horizontal
broadcast wiring is needed only in the two trunks. The repeaters on the
column wires (640 bits x 4 columns) stand in the margins and the horizontal
channels, because the top places no cells over a tile. Lanes for column
``c`` (lanes ``16c`` to ``16c+15``) enter the south edge under that column
and rise through the channel on its west side.

.. list-table:: Routing resources in the first floorplan
   :header-rows: 1

   * - Resource
     - Tracks
     - Demand
   * - M7 over a tile column (80.19 um at 0.064 um)
     - 1,252 (1,562 over the plan's 100 um tile), of which 140 to 160 lie
       under the M7 straps
     - 640 broadcast risers
   * - 12 um vertical channel, M3 (0.036 um), M5 (0.048 um) and M7
       (0.064 um)
     - 332 + 249 + 187 = 768
     - About 440: 160 lane bits, 160 ``bcast_out`` bits and about 20
       control pins of the column east of the channel, and 100 sum and scan
       pins of the column west of it

Budgets across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between the top and a tile is split into a top share and a tile
share of the 1,000 ps cycle. The tile's constraints hold its ports to these
budgets, counted from the mean clock arrival at the tile's registers, and
the top is closed to them. The budgets are taken from a routed top, the
top of release 2.1, once, and are then fixed.

.. list-table:: Tile port budgets
   :header-rows: 1

   * - Tile ports
     - From or to
     - Minimum delay
     - Maximum delay, top share
     - Tile share
   * - ``lane_data``, ``lane_frame``, ``swap``
     - Link stage, south margin
     - 16 ps
     - 663 ps
     - 337 ps
   * - ``advance``, ``rst_n``
     - ``valid_q`` copies and reset copies, south margin
     - 10 ps
     - 516 ps
     - 484 ps
   * - ``bcast_in``
     - Trunk registers
     - 59 ps
     - 587 ps
     - 413 ps
   * - ``bcast_out``
     - Trunk registers
     - 10 ps
     - 617 ps
     - 383 ps
   * - ``cfg_data``, ``cfg_slot``, ``cfg_write``
     - Settings bus driver, east strip
     - 20 ps
     - 686 ps
     - 314 ps
   * - ``sum_data``, ``sum_frame``, ``sum_valid``
     - Sum output stage, north margin
     - 22 ps
     - 518 ps
     - 482 ps

The tile's share holds its own setup uncertainty of 30 ps. Each budget
applies to every port of its group. In release 2.1's tile the paths from
``lane_frame``, ``cfg_data``, ``cfg_slot``, ``cfg_write``, ``lane_data``
and ``bcast_in`` needed more than the share, by up to 130 ps on
``lane_frame``. The tile laid out again to these budgets meets them all,
with 14.0 ps of setup left at SS (run budgets-1), so no group needs the
top to deliver earlier than release 2.1's top did.

An input's maximum delay is the latest arrival at the group's pins at SS
over the sixteen tiles, plus the group's margin, and its minimum delay is
the earliest arrival at FF, less the margin. An output's figure is the
delay that the top's paths leave outside the tile: at SS the period less
the earliest setup requirement at the pins, at FF the latest hold
requirement with its sign changed. Each figure is taken against each
tile's own reference, the mean of the early and late arrival at the tile's
clock pin plus the tile's mean insertion at that corner. The top's clock
uncertainty is left out of the output requirements, because the tile's
constraints apply their own 30 ps and 10 ps to the same paths. Maximum
delays are rounded up to whole picoseconds and minimum delays down, and a
minimum delay stays at 0 or above while its figure does.

.. list-table:: Figures of release 2.1's top (ps)
   :header-rows: 1

   * - Tile ports
     - Earliest at FF
     - Latest at SS
   * - ``lane_data``, ``lane_frame``, ``swap``
     - 34.8 (``lane_data``, tile 0)
     - 593.2 (``lane_data``, tile 11)
   * - ``advance``, ``rst_n``
     - 43.2 (``rst_n``, tile 1)
     - 446.9 (``advance``, tile 7)
   * - ``bcast_in``
     - 72.9 (tile 11)
     - 567.1 (tile 3)
   * - ``bcast_out``
     - 23.7 (tile 11)
     - 592.3 (tile 2)
   * - ``cfg_data``, ``cfg_slot``, ``cfg_write``
     - 33.3 (``cfg_write``, tile 15)
     - 616.3 (``cfg_data``, tile 3)
   * - ``sum_data``, ``sum_frame``, ``sum_valid``
     - 40.7 (``sum_data``, tile 14)
     - 488.4 (``sum_data``, tile 4)

The margins were fixed before the derivation, from what moved between two
routings of the top: release 1.1's top and release 2.0's, each rebuilt from
its own commit and measured by the same report. Release 2.0's top is the
one built at release 2.1's commit from release 2.0's unchanged sources,
since the metal change of release 2.1 followed it. A port's figure is its
extreme over the sixteen tiles. A group's budget is broken when any of its
ports passes it, and a port whose figure lies inside the group's extreme
has that much room. The margin is therefore the largest, over the group's
ports, of the port's move less its room in release 2.0, rounded up to the
next 5 ps with a floor of 10 ps, plus the spread of the tile's insertion
over the tiles' clock slews. That spread was at most 2.3 ps at FF and
3.8 ps at SS over the tops measured, and is taken as 3 ps and 4 ps.

.. list-table:: Port figures of release 1.1's and release 2.0's tops (ps)
   :header-rows: 1

   * - Port
     - FF, 1.1 to 2.0
     - Room at FF
     - SS, 1.1 to 2.0
     - Room at SS
   * - ``lane_data``
     - 20.5 to 34.8
     - 0
     - 532.5 to 593.2
     - 0
   * - ``lane_frame``
     - 24.7 to 62.3
     - 27.5
     - 399.8 to 419.1
     - 174.1
   * - ``swap``
     - 114.0 to 69.1
     - 34.3
     - 587.3 to 487.6
     - 105.6
   * - ``advance``
     - 22.9 to 48.2
     - 5.0
     - 381.9 to 446.9
     - 0
   * - ``rst_n``
     - 16.9 to 43.2
     - 0
     - 405.7 to 412.7
     - 34.2
   * - ``bcast_in``
     - 66.4 to 72.9
     - 0
     - 553.3 to 567.1
     - 0
   * - ``bcast_out``
     - 16.0 to 23.7
     - 0
     - 608.5 to 592.3
     - 0
   * - ``cfg_data``
     - 40.0 to 48.7
     - 15.4
     - 554.0 to 616.3
     - 0
   * - ``cfg_slot``
     - 42.1 to 47.9
     - 14.6
     - 471.9 to 500.1
     - 116.2
   * - ``cfg_write``
     - 32.1 to 33.3
     - 0
     - 432.1 to 479.4
     - 136.9
   * - ``sum_data``
     - 30.2 to 40.7
     - 0
     - 506.4 to 488.4
     - 0
   * - ``sum_frame``
     - 178.1 to 237.8
     - 197.1
     - 436.2 to 474.0
     - 14.4
   * - ``sum_valid``
     - 77.1 to 148.9
     - 108.2
     - 448.6 to 422.8
     - 65.6

.. list-table:: Margins
   :header-rows: 1

   * - Tile ports
     - Move less room at FF
     - Minimum delay's margin
     - Move less room at SS
     - Maximum delay's margin
   * - ``lane_data``, ``lane_frame``, ``swap``
     - 14.3 (``lane_data``)
     - 18 ps
     - 60.7 (``lane_data``)
     - 69 ps
   * - ``advance``, ``rst_n``
     - 26.3 (``rst_n``)
     - 33 ps
     - 65.0 (``advance``)
     - 69 ps
   * - ``bcast_in``
     - 6.5
     - 13 ps
     - 13.8
     - 19 ps
   * - ``bcast_out``
     - 7.7
     - 13 ps
     - 16.2
     - 24 ps
   * - ``cfg_data``, ``cfg_slot``, ``cfg_write``
     - 1.2 (``cfg_write``)
     - 13 ps
     - 62.3 (``cfg_data``)
     - 69 ps
   * - ``sum_data``, ``sum_frame``, ``sum_valid``
     - 10.5 (``sum_data``)
     - 18 ps
     - 23.4 (``sum_frame``)
     - 29 ps

The margins stand in ``constraints/budget_margins.tsv``. ``make
derive-budgets`` reads them with the two arrival reports of
``make report-tile-arrivals`` and writes the tile's budget constraints
(``constraints/saf_tile_budgets.sdc``, which ``saf_tile.sdc`` reads) and
the matching port entries of the tile's sign-off
(``signoff/saf_tile.ports.toml``), whose bounds equal the constraints.
Copies of the reports are kept beside the margins
(``constraints/budgets``), so you can derive the files again without the
top. Change neither generated file by hand.

The top is closed to these budgets, never the budgets to the top. The
top is placed, repaired and routed on a budget view of the tile: the
tile's views with every budgeted arc replaced by the one that the budget
allows, 5 ps inside for a maximum delay and 3 ps for a minimum, so that
the top's repair works against the budgets and not against the tile's own
slack. An output arc keeps its slope over the load and reads the budget at
the tile's own 5 fF load, so the timer still sees the slew on the top's
wires. Sign-off and the project's checks read the tile's own views. ``make
check-tile-budgets`` reads the arrivals of the build's routed top at every
tile's pin groups at SS and FF, fails when a group's latest figure at SS
lies above its maximum delay or its earliest at FF below its minimum, and
prints the margin left on each bound. The flat hold check at FF over both
levels still proves the minimum delays on the paths themselves.

The scan ports keep a minimum of 0, since in shift mode they are timed at
the test clock with budgets of a fifth of its period.

Behind the buffer of each ``lane_data`` and settings input port the tile
places one delay cell (``HB2xp67`` for a lane, ``HB1xp67`` for a settings
port), which the port's whole fan-out of 32 registers or more shares; hold
repair would otherwise put a buffer in front of each register. At the top,
each lane register has a delay cell (``HB4xp67``) in front of it, placed
with it. The project's flat check takes the reference of the top's port
budgets from the top's own registers, as the sign-off does, so both read
the same hold on the lane and trigger ports and the flow asks these ports
for no more hold than the sign-off does.

The estimates below use SS delays of LVT cells from the kit's Liberty
tables and the platform's layer RC. A repeated M7 wire with a BUFx12f every
200 um costs about 0.34 ps/um (40 ps a buffer at 35 fF, and 28 ps of wire a
segment at 12.5 ohm/um and 0.147 fF/um). The 5% late derate applies to
every data path, and 20 ps of skew between the top and the tiles is
allowed on each path that crosses.

Enable path
~~~~~~~~~~~

The enable path runs from a ``valid_q`` copy in the south margin to the
farthest clock-gate enable, in tile 3 (column 0, row 3). The first budget
allowed 650 um of top wire and 100 um in the tile, for a tile of 100 x 67
um. In the first floorplan the route runs about 185 um along the margin to
the channel west of column 0 and 230 um up it to the ``advance`` pin, about
415 um in all, and the farthest gate lies about 80 um into the tile.

.. list-table:: Enable path at SS
   :header-rows: 1

   * - Share
     - Estimate
     - Budget
   * - Top: clock to output of the copy (SDFHx1, 90 ps), 480 um of M7 with
       detours (163 ps), 5% derate (13 ps) and skew (20 ps)
     - 286 ps
     - 400 ps
   * - Tile: ``advance`` to the farthest of 105 gate enables (195 ps at
       placement with estimated wires) and the ICGx1 setup (48 ps)
     - 243 ps
     - 570 ps after uncertainty

The tile's share reads 326 ps of slack at placement, with ideal clocks.
Its clock tree then takes part of that, because a gate is clocked earlier
than the leaves that launch ``valid_q``. The first budget assumed a gate
190 ps ahead of the leaves, which leaves about 130 ps. In the routed tile
the tree reaches its gates about 100 ps before the last register, and the
tile's sign-off meets setup with 66 ps to spare on its worst path. The whole path,
placed at the top, reads 124 ps of slack (see the table of boundary paths
below). Keep the gates close to the tile's clock root, and never add a
second gating level.

Broadcast hop
~~~~~~~~~~~~~

The broadcast hop runs from a trunk register in the margin to the middle
register in the farthest tile, in one cycle (edge 19 to edge 20). The worst
case is half A, whose wires rise from the south margin to the north margin
to reach the mirrored row 3. That is 259 um up, plus the distance along the
trunk from the register to the column.

.. list-table:: Broadcast hop at SS
   :header-rows: 1

   * - Share
     - Estimate
     - Budget
   * - Top, trunk register at the middle of its trunk: clock to output
       (90 ps), 437 um of wire (149 ps), derate (12 ps) and skew (20 ps)
     - 271 ps
     - 500 ps
   * - Top, trunk register at the end of its trunk: 616 um of wire
       (209 ps)
     - 334 ps
     - 500 ps
   * - Tile: ``bcast_in`` to the middle register (317 ps at placement, of
       which 284 ps is the 64:1 select) and its setup (23 ps)
     - 340 ps
     - 470 ps after uncertainty

The tile's share reads 128 ps of slack at placement. Both ends of the hop
are leaf registers, so the clock tree adds only skew. The trunk register
also ends the hop from the ingress output registers of its half (edge 18
to 19), which come down the vertical channels from all four rows, so place
it near the middle of its trunk, where the two hops have similar slack.

The first placement of the top, with ideal clocks at the top and the
routed tile's SS view, reads the whole of each path across the boundary.

.. list-table:: Boundary paths at the first placement of the top
   :header-rows: 1

   * - Path
     - Worst case
     - Slack
   * - Enable, ``valid_q`` copy to ``advance``
     - Tile 12
     - 124 ps
   * - Ingress output to trunk register
     - Tile 3 to the south trunk
     - 106 ps
   * - Trunk register to middle register
     - North trunk to tile 13
     - 37 ps

The broadcast hop is the tightest path of the design. The placed path
covers about 315 um in five stages of 69 to 118 ps and reaches the tile pin
563 ps after the clock, about 1.5 ps/um where the estimate above allows
0.34 ps/um. That estimate is therefore optimistic for the top's share, and
the placed figures stand in its place. After its clock tree and routing,
the top meets setup with 17 ps and hold with 6.4 ps to spare on extracted
wires, across both corners.

Clock
-----

The insertion and skew limits of the statement of work (595 ps and 100 ps)
are judged on derated SS latency, measured flat across the hierarchy by the
project's own script. The budget is split between the levels.

.. list-table:: Clock budget
   :header-rows: 1

   * - Item
     - Budget
     - Release 3.0, SS (run clock-split-1)
   * - Top tree, ``clk`` pin to each tile's clock pin
     - 290 ps
     - 252.0 to 279.0 ps (264.6 to 292.9 ps derated)
   * - Tile tree, clock pin to leaf, with its one gating level
     - 250 ps
     - 170.7 to 197.8 ps at the registers, mean 190.2 ps
   * - Nominal insertion
     - 540 ps
     - 428.2 to 510.2 ps over both levels (the derated figures over 1.05)
   * - Insertion with the 5% late derate
     - 567 ps, 28 ps under the limit of 595 ps
     - 449.6 to 535.7 ps over every register of both levels
   * - Skew inside a tile
     - 40 ps
     - 27.1 ps (28.5 ps derated)
   * - Skew between tiles
     - 30 ps
     - 28.3 ps spread at the tile clock pins, derated
   * - Skew between the top's registers and the tiles
     - 20 ps
     - Not met: the top's own registers (SRAM clock pins among them) lie
       at 475.9 to 535.7 ps and the tiles' at 449.6 to 509.9 ps. The top's
       earliest comes 26.3 ps after the tiles' earliest and its latest
       25.8 ps after theirs, and the top's own spread 59.8 ps
   * - Margin
     - 10 ps, for 100 ps in all
     - 86.1 ps in all at SS, 13.9 ps under the limit; 65.3 ps at FF
       (283.5 to 348.8 ps)

Release 3.0 does not keep the split. The whole spread is within the limit
of 100 ps, but the top's share is taken by its own registers: the link
stage's registers, which face the lane ports, lie at 475.9 to 499.1 ps and
the sum stage's, which face the sum ports, at 523.6 to 535.7 ps, against a
mean of 467.9 ps that the port budgets count from. The tiles' part (inside
a tile and between tiles) is within its budgets. The tile leaves are the
top tree's arrival at each tile pin plus the routed tile's own latency.
Every figure is a late arrival at SS: the tile tree's from ``make
check-clock-latency`` without derate, the tile pins' from the top's
finishing stage, and the register ranges from ``make check-flat-timing``,
which prints the tiles' and the top's own registers apart.

The top's own registers are balanced against the tiles' latency from their
timing views. The views are written from the routed tile, one corner per
session, from constraints without ``set_driving_cell``, because the view
writer otherwise adds the driving cell's delay (about 25 ps) to every arc.

Each SRAM is clocked through a clock gate of its own (``saf_clock_gate``
in ``saf_event_memory``), enabled by the SRAM's ``sram_enable`` bit, the
signal on its ``ce_in``. The macro's clock pin draws 1.345 pJ on every edge
whatever ``ce_in`` does, and an SRAM is enabled in one cycle of sixteen
during an event load and otherwise only for an APB access, so the gate
removes nearly all of the SRAMs' clock power. A gate for each SRAM, rather
than one for all fifteen, passes exactly the edges of the cycles in which
that SRAM is enabled, since an APB access enables one SRAM alone. In
capture and shift the gates take ``scan_en`` on their test pin, as the
block's other gates do. Outside shift, a simulation check in the RTL fails
the testbench when a SRAM sees an edge in a cycle without its enable or
none in a cycle with it.

The gates are taken off the clock before the register tree is built,
since the tree builder would clock them with the tiles' pins, long before
the registers that the SRAMs talk to. Hung on the nearest leaf nets of the
register tree instead, the SRAM pins spread over 157 ps (flat-1). They have
a small tree of their own: a root in the channel left of the middle SRAM
column, a buffer for each SRAM row, and each SRAM's gate, sized up to
ICGx4 and placed beside the SRAM's clock pin, because the RTL's smallest
gate drives the macro's pin too slowly. The gate adds about 70 ps to the
small tree. Its root hangs on the event memory's own branch of the register
tree, the deepest tree net above every register of the event memory, so
that the SRAMs share the clock path of the registers that read and write
them, and a change elsewhere (the tile's views, for example) does not move
it. Where that branch comes too late for the small tree, its parent is
taken, and the flow stops if the net lies more than 240 um from the root's
place. Delay buffers bring each SRAM pin
within 8 ps of the registers' mean arrival, as measured on estimated
wires, so the read data's capture and the write path keep the timing that
they had with an ungated clock.

Power
-----

The IR-drop limit of 3% per rail is shared between the levels, because
their drops add. At the typical corner (0.7 V) that is 21 mV.

.. list-table:: IR-drop split
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
   * - Tile
     - 0.3%
     - 2.1 mV
   * - Top
     - 2.7%
     - 18.9 mV

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - Rails on every row
     - Rails on every row outside the tiles
   * - M5
     - 0.12 um straps, pitch 2.7 um
     - 0.12 um straps, pitch 2.7 um, and pitch 4.32 um over the SRAMs'
       M4 rails
   * - M6
     - 0.288 um straps, pitch 5.4 um, supply pins
     - 0.288 um straps, pitch 10.8 um, and pitch 4.32 um over the SRAMs
   * - M7
     -
     - 0.544 um straps, pitch 10.8 um, joined to the tiles' M6 pins
   * - M8
     -
     - 1.6 um straps, pitch 10.8 um
   * - M9
     -
     - 1.6 um straps, pitch 8.64 um, fed at the bumps

The flow's drop estimate loads each tile with a budget of 20 mW, about five
times its measured power (see Power by part). Each SRAM is taken as 3 mW
(the specification's figure), so the 15 SRAMs put 45 mW into the
east strip. Over a macro (16.72 x 42 um, 702 um2) that is 4.3 W/mm2, and
over the strip (81.7 x 307.5 um) 1.8 W/mm2. The sign-off tool's notes for
this kit report a drop of 2.7% at 1.6 W/mm2 with each rail's bumps 50 um
apart, which is the whole top share. The SRAM columns are therefore spread
over the full height, and the bumps over them are closer.

.. list-table:: Bumps on M9
   :header-rows: 1

   * - Region
     - Layout
     - Spacing of one supply
   * - Tiles and margins
     - Checkerboard of ``VDD`` and ``VSS`` at 25 um
     - 50 um along a row or column, 35 um on the diagonal
   * - Each SRAM column
     - One line of bumps at 17.5 um, the supplies taking turns
     - 35 um

Each bump is a 16 um pad, fed at the M9 straps of its supply under the pad.
The first floorplan has 110 ``VDD`` and 109 ``VSS`` bumps. The flow's
estimate on the placed top (``make top-ir``), with every tile at 20 mW and
every SRAM at 3 mW, 378 mW in all, reads a worst drop of 8.28 mV (1.18%) on
``VDD`` and 5.70 mV (0.81%) on ``VSS``, both in the east SRAM column
(run power-1).

Power by part
~~~~~~~~~~~~~

Power is taken at TT (0.7 V, 25 C) in the ``func`` mode, on the final
netlists with extracted parasitics, with the activity of the sustained
workload. That is the testbench's workload run, which fills the event
memory over APB and then runs 160 frames (2,560 cycles) with every lane
valid in every cycle and six transmits back to back. Filling the memory
takes 86.9 us of the run's 89.7 us, with the link stalled, so the sign-off
takes its activity from the 2,560 valid cycles alone (86,925 to 89,485 ns
of the run). Each level's power check runs the same testbench and case, and
the tile's is measured on the first of the 16 tile instances, in place in
the top.

The top's sign-off cannot see the tiles' power through their timing views,
which carry none, so it adds to each tile instance the figure of the tile's
own sign-off run. It takes each SRAM's power from the SRAM's Liberty view
(1.345 pJ at each clock edge and 0.129 mW of leakage, 2.82 mW at 1 GHz) and
adds the 3 mW of the specification on top, so each SRAM counts as 5.82 mW.
That is the figure that the top's IR check loads each SRAM with, and it is
the safer of the two.

.. list-table:: Power by part on the sustained workload
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - 16 tiles at 4.06 mW each
     - 64.9 mW
     - tile-signoff-4
   * - The top's own cells
     - 49.3 mW
     - top-signoff-3
   * - 15 SRAMs at the specification's 3 mW each
     - 45.0 mW
     -
   * - 15 SRAMs at their view's 2.82 mW each
     - 42.3 mW
     - top-signoff-3
   * - Total with the SRAMs at 3 mW each
     - 159.2 mW
     - top-signoff-3
   * - Total as the top's sign-off counts it, SRAMs at 5.82 mW each
     - 201.5 mW
     - top-signoff-3

Run power-1 first measured the valid window on the earlier layouts (tile
4.07 mW, top 199.3 mW). Averaged over the whole workload run instead, as
the sign-off first measured it, a tile drew 1.03 mW (tile-signoff-3) and the
top 115.8 mW (top-signoff-2), of which 16.6 mW is the tiles, 11.9 mW the top's own cells
and 87.3 mW the SRAMs at 5.82 mW each.

.. list-table:: Static drop and the power that each IR check used
   :header-rows: 1

   * - Check
     - Power used
     - Drop on ``VDD``, ``VSS``
     - Limit
     - Run
   * - Tile
     - The tile's 4.06 mW
     - 0.159% (1.11 mV), 0.165% (1.16 mV)
     - 0.3%
     - tile-signoff-4
   * - Top
     - The top's 201.5 mW, with each tile at 4.06 mW and each SRAM at 5.82 mW
     - 0.907% (6.35 mV), 0.921% (6.45 mV)
     - 2.7%
     - top-signoff-3
   * - Tile, whole run
     - 1.03 mW
     - 0.114% (0.80 mV), 0.117% (0.82 mV)
     - 0.3%
     - tile-signoff-3
   * - Top, whole run
     - 115.8 mW
     - 0.808% (5.66 mV), 0.914% (6.40 mV)
     - 2.7%
     - top-signoff-2

The SRAM power rests on the SRAM's typical-only view, so the SRAM figures,
the totals and the top's drop are estimates.

Scan
----

Scan uses SDFH flops, swapped in after the floorplan and stitched by
location after the first global placement. In the tile the chains are
stitched again once the clock tree is built, in the order of clock gate,
leaf buffer and location, with each chain's ports and length kept, so that
a shift hop rarely crosses between two gate branches and needs no hold
buffer (run hold-1). The walk finishes every leaf below one clock gate
before it moves to the next gate, so the tile's chains cross between gates
106 times, once for each of its gates (run hold-2). The top's own chains are stitched again on
the built tree in the same way, clock by clock, and balanced to within one
flop; a chain end that lands far from its port is swapped for the chain's
flop nearest the port. Chains never cross clock domains. In shift
mode ``scan_en`` is timed at the 10 ns test clock with a budget of a fifth
of the period, like the scan ports. The top brings all 68 chains out on the west edge. Clock gates
take ``scan_en`` on their test pin, and ``test_mode`` bypasses the reset
synchronizers. The first stage of every synchronizer is stitched ahead of
another flop, so that no chain ends on it.

.. list-table:: Scan chains at the first placement
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 4 per tile, 64 in all
     - ``clk``
     - 1,185 or 1,186
   * - 3 of the top (64 to 66)
     - ``clk``
     - 914 or 915
   * - 1 of the top (67)
     - ``pclk``
     - 94

A full load of the longest chain takes 1,186 shift cycles, 11.9 us at
100 MHz.

Spare cells
-----------

Each level holds clusters of spare gates for a later metal-only change:
10 clusters (130 cells) in the tile and 20 (260 cells) in the top, about 1%
of each level's cells.

.. list-table:: One cluster of spare cells
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - Inverter, or the select of the multiplexer below
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - Buffer
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - NAND2
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - NOR2
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - AOI22
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - OAI22
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - Two-input multiplexer with an inverter, since the kit has none
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - Scan flop
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - Ties every input of the cluster low

The clusters are added after global placement, into the rows that the
floorplan already has, so they do not count in the tile's outline. Their
sites lie on a regular grid over the core, and a site is dropped where it
falls on a placement blockage (the channels between the tiles), on an
exclusive region, or near a macro. At the top that distance is 4.32 um, the
SRAM halo and the 12 rows that hold the broadcast repeaters and trunk
registers beside each tile. In the tile the clusters stand on a 4 by 3 grid
less two points, and in the top eight stand in the south margin, eight in
the north margin, and four in the gaps between the SRAM rows.

Every input is tied to its cluster's tie-low net (``spare_N_low``) and
every output is open. The cells are named ``spare_N_KIND_M`` (for example
``spare_3_nand2_0``), and every one but the flop is ``dont_touch``, so that
no repair removes or resizes them. The flop is left free because a flop so
marked stops the clock-tree builder: its clock is on ``clk``, where the tree
balances it, and its D, SI and SE are tied low. The spare flops stay off the
scan chains, and the cell reports count the spare cells on a line of their
own.

Sizing
------

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Plan figure
     - First synthesis
   * - Tile
     - 26,000 cells, corrected to 9,300 at RTL freeze
     - 9,308 cells, 4,742 of them registers, 1,982.7 um2
   * - Top, own cells
     - 13,000 cells (link stage 642 flops, trunks 640 flops, repeaters),
       corrected to 7,000 at RTL freeze
     - 6,708 cells, 2,829 of them registers
   * - Total
     - 16 x 26,000 + 13,000 = 429,000 cells
     - 16 x 9,308 + 6,708 = 155,636 cells, before repair buffers
   * - Routed tile
     -
     - 12,255 cells (64% of the core) after the clock tree, the scan
       re-order, repair and routing, 719 of them hold buffers (16,011 and
       4,430 before the re-order)
   * - Routed top, own cells
     -
     - 25,452 cells: 6,980 from synthesis, 5,120 broadcast repeaters and
       the rest repair and hold buffers
   * - SLVT cells
     - At most 25% of cells
     - Routed tile 0.2% (20 of 12,255 cells), routed top 7.8% (1,994 of
       25,452 cells)

The tile came out at about a third of the estimate. The flops are as
planned, but the logic beside them is about 4,460 cells against 20,900,
because the 64:1 selects map into few wide AND-OR cells (AO332, OR4 and
OR5 on the worst path at placement). ``SELECTS`` stays at 4, since 3 would
move further from the estimate. The planned size is
corrected to the synthesized count, and the design is neither padded nor
cut. Routed, the block holds 16 x 12,255 + 25,452 = 221,532 cells. The
records of these runs are in runs/.

RTL freeze
----------

The RTL is frozen at commit 036d8d6. From then on an RTL change needs a
reason from a report, a review or a failing test. The frozen design gives
these outlines:

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - Level
     - Die
     - Die area
     - Core utilization
   * - Tile
     - 80.19 x 53.46 um
     - 4,286.96 um2
     - 56.2% with the scan flops at the floorplan, 70.9% routed
   * - Top
     - 464.508 x 309.690 um
     - 143,853.48 um2
     - 16 tiles, 15 SRAMs and the top's own cells

Kit figures
-----------

.. list-table:: ASAP7 figures used above
   :header-rows: 1

   * - Figure
     - Value
     - Kit file under ``$FLOW_HOME/platforms/asap7``
   * - Row height, site width
     - 0.27 um, 0.054 um
     - ``lef/asap7sc7p5t_28_R_1x_220121a.lef``
   * - Routing pitch M3, M5, M7
     - 0.036, 0.048, 0.064 um
     - ``lef/asap7_tech_1x_201209.lef``
   * - SDFHx1, ICGx1, NAND2xp5, AO22x1 area
     - 0.3645, 0.2624, 0.0583, 0.1312 um2
     - ``lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` and the
       ``SIMPLE`` and ``AO`` libraries
   * - SS delays of SDFHx1, ICGx1 and BUFx12f (LVT)
     - 90 ps clock to output, 56 ps enable setup, 40 ps at 35 fF
     - ``lib/NLDM/*_LVT_SS_nldm_*.lib``
   * - M7 resistance and capacitance
     - 12.5 ohm/um, 0.147 fF/um
     - ``setRC.tcl``
   * - ``fakeram_256x64`` outline
     - 16.72 x 42.0 um, pins on M4 at the west edge
     - ``lef/fakeram_256x64.lef``
