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

Figures marked "not yet measured" are budgets from the plan. They are
replaced by the figures of the signed-off run, which the README's table of
targets also carries.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Merged layout of the top with its 16 tiles and 15 SRAMs
   * - LEF
     - Abstract of ``saf_top`` with pins, obstructions and the M9 supply
       pins
   * - Liberty
     - Timing views at SS (0.63 V, 100 C) and FF, written one corner per
       session from constraints without ``set_driving_cell``
   * - Netlist
     - Routed Verilog netlist, with the tile as a module of its own
   * - SPEF
     - Extracted parasitics of the top and of the tile, for flat timing
       with each tile instance named by its path
   * - SDC
     - One file per mode: ``func``, ``capture`` and ``shift``
   * - Clock-latency report
     - Derated SS and FF latency from ``clk`` to the registers that face
       each port group, for balancing the receiver's and the serializer's
       clocks

Every view is rebuilt from the repository by make. Figures in the Liberty
that rest on the SRAMs' typical-only view are estimates, derated by 10%.

Neighbours
----------

The link receiver and the serializer share ``clk`` with this block and have
no synchronizers, and there is no backpressure on either side. Their
registers must therefore be balanced against the block's clock latency.
The block's port budgets count from the mean clock arrival at its own port
registers, and you should take that arrival from the clock-latency report.

.. list-table:: What the block expects at its ports
   :header-rows: 1

   * - Ports
     - Budget
     - Measured
   * - ``lane_data``, ``lane_frame``, ``lane_valid``, ``trig``
     - Input delay 500 ps (receiver across the die)
     - Not yet measured
   * - ``sum_data``, ``sum_frame``, ``sum_valid``
     - Output delay 400 ps (serializer adjacent)
     - Not yet measured
   * - APB4 requests and responses
     - 4 ns each way on ``pclk``
     - Not yet measured
   * - ``clk`` insertion delay, derated at SS
     - 595 ps at most, 540 ps nominal
     - Not yet measured
   * - ``clk`` skew over the block
     - 100 ps at most
     - Not yet measured

A stall (``lane_valid`` low) needs no handshake. The block holds its
pipeline and makes one output cycle with ``sum_valid`` low for every
stalled input cycle, so the serializer must take a sum only where
``sum_valid`` is high. Latency from a frame start on the lanes to
``sum_frame`` is 43 valid cycles, and the upstream delays are calibrated to
it.

Resets
------

Each reset is synchronized on both edges by its own clock, so the clock
must run while the reset is held. The required lengths come from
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

While ``rst_n`` is low, APB transfers end with ``pslverr``, and a transfer
that starts within 8 ``pclk`` cycles after ``rst_n`` rises may still do so.
After ``rst_n`` you must write ``START`` before the first trigger, and
sums are valid again only once a started event has been triggered and has
reached the output. ``presetn`` alone leaves the sequence running.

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
directly on the registers. Chain lengths are not yet measured, and are
planned at about 1,200 flops per tile chain.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block is fed from bumps on M9
and carries M8 and M9 straps of its own. Bumps over the three SRAM columns
of the east strip must be no more than 35 um apart, because the SRAMs
(taken as 3 mW each, 45 mW in all) are the densest load. The bump positions
are stated in the power grid script, and the block's static IR drop is
judged from them.

.. list-table:: Power figures
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
   * - Static IR drop per rail, whole block
     - 3% (0.3% in the tile, 2.7% in the top)
     - Not yet measured
   * - SRAM power
     - 3 mW each, 45 mW in all
     - Assumed
   * - Block power at the sustained workload
     - None stated
     - Not yet measured

The chip grid's own drop up to the bumps is outside this budget and is for
the chip's power plan.
