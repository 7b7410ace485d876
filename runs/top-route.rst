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

SRAM clock tree (top-route-6)
-----------------------------

Run top-route-6 (commit 878554f) rebuilt the top from its placement with a
clock tree of the SRAMs' own, which the clock tree stage builds after the
register tree: a root buffer in the channel left of the middle SRAM column,
a buffer for each of the five SRAM rows and one beside each SRAM clock
pin. The stage measures, on wires estimated from the placement, how long the
small tree takes, hangs its root on the nearby net of the register tree
(at most 60 um away) that reaches it in time, and then puts delay buffers
ahead of the root and of each early pin buffer until each SRAM pin lies within
8 ps of the mean arrival of the top's registers. In this run the root hangs
on ``clknet_7_8__f_clk`` (53 um away) and the small tree holds 13 delay
buffers.

Two mistakes were found on the way. The first measurement of the registers'
mean was taken with the root hung on the clock port's net, whose driving
cell then slowed the whole tree by 90 ps, so the SRAMs were tuned 90 ps
late. The registers are now measured before the root is hung anywhere,
and the root's own delay is taken from the register tree's root buffer.
The root first hung on the clock tree's trunk, 284 um away, which slowed
every register by 55 ps; the source is now limited to nearby nets, and the
small tree was made faster (BUFx16f root, BUFx12 rows, BUFx8 at the pins)
so that a nearby net is early enough.

.. list-table::
   :header-rows: 1

   * - Sinks, SS, derated, finished layout
     - top-route-5
     - top-route-6
   * - 2,735 top registers on ``clk``
     - 433 to 483 ps
     - 437 to 478 ps
   * - 16 tile clock pins
     - 259 to 279 ps
     - 259 to 281 ps
   * - 15 SRAM clock pins
     - 376 to 533 ps
     - 446 to 467 ps

The flow's own slack after routing is +46.4 ps of setup and +8.2 ps of hold,
with 23,266 cells (8.9% SLVT) and no router violation. Global routing left
15 tracks of overflow, one or two tracks in each of 14 gcells at the
corners of the channels between the tile columns, where broadcast risers
meet; the detailed router cleared them.

A sign-off run of the timing checks alone on this layout (top-timing-2:
``--only slack,clocks,electrical,parasitics,equiv``) passed all five:
setup +56.5 ps at SS, hold +8.1 ps at FF, clock latency 437 ps, skew 39.4
ps and port skew 22.8 ps at SS, clock slew 36.1 ps at TT, 19 of 19
electrical items.

-----------------------------

Run top-route-7 (commit 020a024, layout equal to that of f97cffc) rebuilt the
top on the tile with re-stitched scan chains, and removed the global route's
overflow at its cause.

Global routing of top-route-6 ended with 15 tracks of overflow in 14 gcells,
each at a corner where a channel between tile columns meets a channel between
tile rows. Every hot gcell listed broadcast risers of the neighbouring column
among its nets, mostly the middle risers of the north bits, whose pins lie in
the west slices of the tile edge. In the routed layout such a riser left the
tile column 30 um before its pins, ran down the column channel on M7 and came
back along the row channel on M6, so its last turn crossed the corner. The
flow held back 40% of M7 for the global router, which left it about 66 M7
tracks over each 7.8 um pin slice against 64 risers there, and straps take
more. The risers of the outer slices then spilled into the channels.

The global route was tried on one clock tree with other settings before the
fix was chosen:

.. list-table:: Overflow after the global route stage, tracks
   :header-rows: 1

   * - M7 adjustment
     - Other layers
     - Risers
     - Overflow
     - Setup on global routes, ps
   * - 0.4
     - 0.2
     - free
     - 14
     - -121
   * - 0.35, 0.3, 0.25
     - 0.2
     - free
     - 15, 3, 11
     - -69, -15, -28
   * - 0.2
     - 0.2
     - free
     - 1 to 8
     - +18 to -65
   * - 0.1, 0.0
     - 0.2
     - free
     - 4, 4
     - -56, -26
   * - 0.2
     - 0.15, 0.1
     - free
     - 2, 1
     - -36, -1
   * - 0.2
     - 0.2
     - M7
     - 1
     - +33
   * - 0.2
     - 0.2
     - M6 to M7
     - 0
     - +24

Capacity alone did not remove the corners: with the whole of M7 free some
risers still took the channels, because the global router may lay a riser on
M3 or M5 in a channel as well as on M7 over the tiles. Held to M6 and M7, the
risers can only run over or beside their column and reach their pins on M6,
so none turns at a corner. The flow now keeps M7 at the common adjustment,
holds the risers to M6 and M7 (``tools/pnr_top_route_hook.tcl``), keeps the
tile's broadcast pins 1.2 um clear of its corners, and stops the global
route stage if any overflow is left.

.. list-table:: top-route-6 and top-route-7
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7
   * - Global route overflow
     - 15 tracks in 14 gcells
     - 0
   * - Detailed routing, first pass
     - 757 s, 203 violations left for the repair rounds
     - 232 s, 0 violations
   * - Cells, SLVT share
     - 23,266, 8.9%
     - 25,452, 7.8%
   * - Hold buffers
     - 2,738
     - 3,851
   * - Flow slack after routing, setup and hold
     - +46.4 ps, +8.2 ps
     - +36.6 ps, +7.2 ps
   * - Top registers on ``clk``, SS, derated
     - 437 to 478 ps
     - 458 to 488 ps
   * - Tile clock pins
     - 259 to 281 ps
     - 275 to 300 ps

The top carries 1,113 more hold buffers than top-route-6. The hold report
puts 2,998 of its 3,851 on paths from input ports (``runs/hold-1.rst``).
The tiles' views now carry hold arcs on ``scan_in`` and ``scan_en``, which
the top repairs, but the report does not separate those paths from the
others, so the share of the increase that they explain was not measured.
