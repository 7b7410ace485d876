Top clock tree and routing
==========================

The top was taken from placement (run top-place-2) through the clock tree,
global and detailed routing to GDS in runs top-route-1 to top-route-5. The
table gives the figures that each stage reported at its end. Slack is the
flow's own, at both corners, with the scan enable left free, so that shift
hold is repaired too.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Cells without taps
     - SLVT share
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Router violations
   * - top-route-1, clock tree
     - 20,182
     - 8.4%
     - +42
     - +6.6
     -
     -
   * - top-route-1, global route
     - 48,299
     - 4.4%
     - -291
     - +6.8
     - 0 before repair
     -
   * - top-route-2, global route
     - 21,610
     - 9.3%
     - -15
     - +7.2
     - 118 gcells
     - 4,311 after 5 iterations
   * - top-route-3, final
     - 22,722
     - 8.8%
     - -148
     - -12.4
     - 10
     - 0
   * - top-route-4, final
     - 22,842
     - 9.4%
     - +17
     - +6.4
     - 13
     - 0
   * - top-route-5, final
     - 23,234
     - 8.9%
     - +67
     - +8.4
     - 10
     - 0

Four causes were found and fixed on the way.

Repair buffered far too much. After the clock tree, setup repair sized every
cell at once for area and slack and then rebuffered 14,000 nets that met,
which broke hold at 600 ends. Slew repair on global routes buffered 18,000
nets into or over the tiles against coupled neighbours (28,000 buffers),
which sign-off's timing does not count. Setup repair now changes only the
cells of failing paths, and the routing stages leave out the cures of
coupled nets.

The broadcast risers shorted on M7. Routed with the other nets, a riser and
its neighbour from the other half of the bus, whose pins lie a track apart,
were put on one M7 track over whole tile rows. M7 is the only layer there,
so no window of the router could move them, and 4,200 shorts stayed from
the third iteration on::

   Viol/Layer          M2     M3     M5     M6     V6     M7
   Short                0      0      0      0      0   4252

Routing the 5,120 risers first, before the other nets, left no violation
after eight iterations.

The long tile-to-port nets read far slower once extracted. The scan output
of tile 15 to ``scan_out[63]`` had a single buffer over the die and missed
setup by 148 ps at the mission clock, and port hold at the lane inputs
missed by 12 ps at FF. A repair on extracted wires after detailed routing,
routed again after each round, closed both, but left 104 slew violations,
because slew was then repaired after the clock tree alone. Slew repair on
global routes, without the cures of coupled nets, added 1,230 buffers and
left none.

Ports had no buffers. A sign-off timing and electrical run on top-route-4
passed all 54 slack items, with 57 ps of setup slack at SS and 0.3 ps of
hold at FF, but failed one electrical item::

   fail port_buffers: 63 ports meet logic with no buffer or pad between:
   lane_frame, lane_valid, paddr[10], paddr[11], paddr[12] and 58 more

The sign-off aim of placement leaves out the buffers of ports whose outside
the constraints describe. Run top-route-5 buffers every input and output
port at placement. It was also the first on a newer synthesized netlist of
the top (6,980 cells against 7,079).

The final clock insertion of top-route-5 at SS, derated, was:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - 2,735 top registers on ``clk``
     - 433
     - 456
     - 483
   * - 16 tile clock pins
     - 259
     - 270
     - 279
   * - 15 SRAM clock pins
     - 376
     - 490
     - 533
   * - 94 registers on ``pclk``
     - 157
     - 159
     - 161

The top's registers arrive 186 ps after the tile clock pins, which is about
the tile's own insertion from its view. The SRAMs spread more, because each
one's clock buffer hangs on the nearest net of the register tree, up to
130 um away. On top-route-4 the flat timing check read 440 to 582 ps at all
78,622 clock pins of both levels, SRAM clock pins included, so within the
595 ps limit. Its skew of 141 ps came from the SRAMs, and without them the
registers of both levels lay within 92 ps.

Sign-off
--------

The whole sign-off run of top-route-5 (commit baf0160, 69 minutes on four
cores, 19.8 GB at its peak) passed 28 checks and failed two::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 5 unread inputs not listed under [[allow]]
         what = "unread_input": paddr[0], paddr[1], pprot[0], pprot[1], pprot[2]
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for saf_top

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, utilization
     - 23,234, 58.9%
   * - Setup slack, SS and FF
     - 78 ps, 246 ps
   * - Hold slack, SS and FF
     - 26 ps, 8 ps
   * - Clock latency, skew and port skew at SS
     - 431 ps, 55 ps, 24 ps
   * - Router violations, DRC and LVS
     - 0, pass, pass
   * - Static IR drop
     - 0.91% (6.4 mV)
   * - Power
     - 115.7 mW, of which 103.8 mW in the macros

The DRC deck ran on 292 of the die's 1,457 windows. Both failures lie outside
the layout: the APB inputs that the design does not read, and the record
row that a run with ``--record`` writes.

The flat timing check (``make check-flat-timing`` on the routed tile's
netlist and parasitics) then failed on skew alone::

   SS  func   66.7  0.0  22.9  0.0   376.2 to 533.9 ps, skew 157.8 ps, 78622 pins
   FF  func  249.9  0.0   5.9  0.0   232.5 to 337.4 ps, skew 104.9 ps, 78622 pins
   flat_timing: skew 157.8 ps above 100 ps

Setup and hold are met flat, and the insertion stays within 595 ps. The
skew counts the SRAM clock pins, which spread from 376 to 533 ps, because
each SRAM's clock buffer hangs on the nearest net of the register tree, up to
130 um away. The top's registers lie within 51 ps and the tile clock pins
within 21 ps.

Still open: the flat skew, which needs the SRAM clock buffers driven from
nets at the register tree's own arrival. About ten tracks of overflow
remain after the last global route, in the corners of the tile columns,
which the detailed router cleared.
