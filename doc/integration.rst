Dinghy-SAF integration notes
============================

Dinghy-SAF (``saf_top``) is a hard macro in ASAP7 that sits between the
link receiver from the front-end die and the cable serializer. It takes 64
lanes of 10-bit samples on its south edge, gives four 14-bit sum lanes on
its north edge, and is programmed over APB4 on its east edge. It runs at
1.0 GHz on ``clk``, which it shares with the receiver and the serializer,
and its APB port runs on an asynchronous ``pclk`` of 100 MHz. The ports,
registers and cycle behaviour are specified in *Dinghy-SAF interface*, and
the floorplan and clocking in *Dinghy-SAF plan*.

The tile is signed off. The top is routed and not yet signed off. Figures
marked "not yet measured" are budgets, and they will be replaced by the
figures of the top's signed-off run.

Outline and pins
----------------

The first layout is 464.51 x 309.69 um (1.5:1). It follows the tile's
size, which is derived from its synthesized cell area, so it will move
with the netlist until the RTL is frozen.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``lane_data[639:0]`` in lane order, ``lane_frame``, ``lane_valid``,
       ``clk``, ``rst_n``
   * - North
     - ``sum_data[55:0]``, ``sum_frame``, ``sum_valid``
   * - East
     - ``trig``, the APB4 port, ``pclk``, ``presetn``
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in[67:0]``, ``scan_out[67:0]``

Signal pins are on M5 (south and north) and M4 (east and west). The block
routes signals up to M7 and uses M8 and M9 for its own supply straps, so
no chip routing layer is free over it.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - Merged layout of the top with its 16 tiles and 15 SRAMs
     - Built for both levels. The kit ships no layout of
       ``fakeram_256x64``, so the SRAMs stay black boxes in it
   * - LEF
     - Abstract of ``saf_top`` with pins, obstructions and the M9 supply
       pins
     - Written for the tile only
   * - Liberty
     - Timing views at SS (0.63 V, 100 C), TT and FF, written one corner
       per session from constraints without ``set_driving_cell``
     - Written for the routed tile only
   * - Netlist
     - Routed Verilog netlist, with the tile as a module of its own
     - Written for both levels
   * - SPEF
     - Extracted parasitics of the top and of the tile, for flat timing
       with each tile instance named by its path
     - Written for both levels
   * - SDC
     - One set of constraints per mode: ``func``, ``capture`` and ``shift``
     - Written for both levels
   * - Clock-latency report
     - Derated latency from ``clk`` to the registers, one corner per
       session, for balancing the receiver's and the serializer's clocks
     - Written for the tile only

Figures in the Liberty that rest on the SRAMs' typical-only view are
estimates, because the SRAM timing is only derated by 10%.

Neighbours
----------

The link receiver and the serializer share ``clk`` with this block and have
no synchronizers, and there is no backpressure on either side. Their
registers must therefore be balanced against the block's clock latency.
The block's port budgets count from the mean clock arrival at its own port
registers, which you should take from the clock-latency report. In the
first routed top that arrival is 434 ps at SS and 277 ps at FF, and the
link stage and sum stage registers each lie within 17 ps.

.. list-table:: What the block expects at its ports
   :header-rows: 1

   * - Ports
     - Budget
     - Measured
   * - ``lane_data``, ``lane_frame``, ``lane_valid``, ``trig``
     - Input delay 500 ps (receiver across the die)
     - Setup +74.4 ps at SS, hold +29.3 ps at FF (run ports-1)
   * - ``sum_data``, ``sum_frame``, ``sum_valid``
     - Output delay 400 ps (serializer adjacent)
     - Setup +243.2 ps at SS, hold +70.9 ps at FF (run ports-1)
   * - APB4 requests and responses
     - 4 ns each way on ``pclk``
     - Inputs: setup +5,309.5 ps at SS, hold +12.5 ps at FF; outputs: setup
       +5,636.7 ps at SS, hold +68.4 ps at FF (run ports-1)
   * - ``clk`` insertion delay, derated at SS
     - 595 ps at most, 540 ps nominal
     - 437 to 478 ps over both levels at SS (flat timing run flat-2)
   * - ``clk`` skew over the block
     - 100 ps at most
     - 41.4 ps at SS, 40.1 ps at FF over both levels (flat-2)

A stall (``lane_valid`` low) needs no handshake. The block holds its
pipeline and makes one output cycle with ``sum_valid`` low for every
stalled input cycle, so the serializer must take a sum only where
``sum_valid`` is high. Latency from a frame start on the lanes to
``sum_frame`` is 43 cycles without stalls, and the upstream delays are
calibrated to it.

Resets
------

Each reset is synchronized on both edges by its own clock, so the clocks
must run while a reset is held. The required lengths come from
*Dinghy-SAF interface*, Resets.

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

After ``rst_n`` you must write ``START`` before the first trigger, and
sums are valid again only once a started event has been triggered and has
reached the output. ``presetn`` alone leaves the sequence running. APB
transfers that meet a reset end as the interface specification states,
with ``pslverr`` while the ``clk`` side is in reset.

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
to 66 through the top's ``clk`` registers, and chain 67 through its
``pclk`` registers. Each chain shifts on the rising edge of its own clock
and may invert, because the kit's scan flop has an inverting output. In
``test_mode`` the reset synchronizers are bypassed, so the resets act
directly on the registers. At the first placement the longest chain has
1,186 flops, which take 11.9 us to load at 100 MHz.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block is fed from bumps on M9,
each a 16 um pad over the M9 straps of its supply. Over the tiles and
margins the bumps form a checkerboard at 25 um, and over each of the three
SRAM columns in the east strip they stand in a line at 17.5 um with the
supplies taking turns, because the SRAMs are the densest load. The first
floorplan has 110 ``VDD`` and 109 ``VSS`` bumps, and the positions are
written with the power grid for the sign-off's IR-drop analysis.

.. list-table:: Power figures
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
   * - Static IR drop per rail, whole block
     - 3% (0.3% in the tile, 2.7% in the top)
     - Tile 0.117% at sign-off, top not yet measured
   * - SRAM power
     - 3 mW each, 45 mW in all
     - Assumed, not measured
   * - Block power at the sustained workload
     - None stated
     - Tile 1.03 mW at TT, top not yet measured

The chip grid's own drop up to the bumps is outside this budget and is for
the chip's power plan.
