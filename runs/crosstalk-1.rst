Crosstalk on the finished levels (run crosstalk-1)
==================================================

Release 3.0's top was placed, repaired and routed with the router's timing
aim at a sign-off without crosstalk (coupling factor 1 in
``tools/pnr_top_place_hook.tcl``), and its routing stages and the metal-only
ECO's switch off the cures of nets that neighbours throw
(``tools/pnr_top_route_hook.tcl``, ``tools/pnr_eco_route_hook.tcl``). The
tile keeps the router's default aim, which counts switching neighbours. The
sign-off times both levels on extracted parasitics without crosstalk, so
nothing had timed the finished top with coupling counted.

Run crosstalk-1 is ``make report-crosstalk`` at commit 0dbc4df on the layout
of commit 8f536ae, rebuilt in an empty build folder (the run clock-split-1's
build: DEF SHA-256 ``fea62ce6...`` for the tile and ``b270fe19...`` for the
top, flat figures equal to run release-3.0-record's). It reads each
finished database with the tile's final views and the mission-mode
constraints, extracts the wires with the router's own extraction, and times
both corners three ways. All figures below are its own, in ps; the router's
extraction reads the top's plain setup at +49.6 ps where the sign-off reads
+43.0 ps.

.. list-table:: Worst slack and ends that miss
   :header-rows: 1

   * - Level, reading
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Top, plain (no aim)
     - +49.6
     - +23.2
     - +222.0
     - +6.5
   * - Top, aim without neighbours (as laid out)
     - +31.7
     - +23.2
     - +213.8
     - +6.5
   * - Top, aim with neighbours
     - -301.5, 1,155 ends, TNS -58.7 ns
     - -31.9, 57 ends
     - +57.3
     - -31.5, 484 ends
   * - Top, aim with neighbours, wire terms only
     - -187.2, 335 ends, TNS -12.0 ns
     - -13.1, 17 ends
     - +102.2
     - -15.6, 61 ends
   * - Tile, plain (no aim)
     - +15.7
     - +28.3
     - +125.4
     - +7.8
   * - Tile, aim with neighbours (as laid out)
     - -18.1, 33 ends
     - +25.2
     - +111.7
     - +6.5
   * - Tile, aim with neighbours, wire terms only
     - +4.4
     - +25.2
     - +117.9
     - +6.5

The aim with neighbours adds the router's fitted terms to its wire terms;
the fitted terms alone, without the neighbours, read as the quiet aim at
both levels.

Where the top misses
--------------------

With the wire terms alone, the worst setup ends are the top's long nets:
``cfg_write`` into tile 2 (-187.2), the sum lanes into the sum stage's
registers (24 ends, -184.1), an event-memory row register's scan input
(-148.2), ``sum_valid`` (-131.3), the tiles' scan inputs (-121.2), the lane
registers (70 ends, -99.0), ``cfg_slot``, the top's scan outputs, and 152
``bcast_in`` pins of the broadcast risers (-76.2). With the fitted terms as
well, 609 ``bcast_in`` pins miss, by up to 143.2, and the worst is
``cfg_write`` at -301.5. Hold misses with the wire terms alone at the lane
registers (32 ends at FF, -15.6) and at the APB bridge's request registers
(27 ends, -14.3); with the fitted terms too, also at 236 SRAM input pins
(-31.5 at FF) and at the ``swap``, frame, advance and tile reset registers of
the link and reset stages (-14.8 to -21.1).

Couplings
---------

At the top, 209,587 fF of the wires' 294,765 fF is coupling to other nets
(71%); in the tile, 12,640 of 16,542 fF (76%). A broadcast riser carries
most of its load as coupling: ``bcast_riser_0_0`` 16.5 of 23.9 fF, and
``bcast_riser_0_1`` (tile 5's ``bcast_in[0]``) 19.2 of 26.6 fF, much of it
to the risers beside it. The net of tile 2's ``cfg_write`` has 5.5 of 7.4
fF; that of tile 5's reset 7.6 of 9.1 fF. The report's folder holds the
couplings by neighbour.

Cures
-----

In a trial that is taken back, with the fill taken out first, the cures of
nets that neighbours throw under the aim with neighbours buffered 8,170 of
the top's nets with 12,583 buffers and resized 7,107 cells (0.9% more
area), for the 5,907 nets into or over the tiles that need sharper edges,
long wires and slews. They fit the free sites, but 6,019 pins among the
tiles still had edges slower than the cure asks afterwards, and the
trial's cells are unrouted and untimed. In the tile the same trial added
nothing.

The aim restored (run crosstalk-2)
----------------------------------

Run crosstalk-2 laid the top out again from the floorplan, at commit
0dbc4df in a scratch build folder, with the two settings that leave
crosstalk out undone and nothing else changed: the placement
hook's aim without ``-coupling 1`` (``set_signoff_aim -share 1.04``), and
the routing hook without the line that switches the cures off. The flow's
own timing, under that aim, on the tile's budget view:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells without taps and fill
     - Setup WNS, TNS
     - Hold WNS
   * - Placement, release 3.0's settings
     - 19,278
     - TNS -2.3 ns
     - 
   * - Placement, aim restored
     - 30,499 (17,715 repair buffers)
     - TNS -64.2 ns
     - 
   * - Clock tree, aim restored
     - 38,189
     - -351.5, -73.9 ns
     - +0.8
   * - Global route, release 3.0's settings
     - 24,235
     - -35.8, -0.18 ns
     - +5.3
   * - Global route, aim restored
     - 49,377
     - -419.5, -1,113.7 ns
     - -19.4

It was stopped at global routing: twice the cells, and setup 420 ps short
with a total of over a microsecond, where release 3.0's settings reach the
detailed route 36 ps short and close there. Its clock tree also read 565 to
630 ps at the top's registers under the aim, over the insertion limit. The
router's report of failing paths on that database puts the worst ends on
the lane, broadcast and settings paths into the tiles and on the sum lanes:
on the worst (``lane_q[263]`` to tile 6's ``lane_data[23]``), 757 ps of
buffer delay over 491 um of wire, 1,754 ps/mm against the 327 ps/mm that it
gives the best wire, and 293 ps of skew lost between the top's register and
the tile's pin.

What this decides
-----------------

The top is not brought to the aim with neighbours in this round. Restored
as it is, the aim doubles the top's cells and misses by 420 ps at global
routing. The largest misses come from the length of the top's nets over the
tile array (the settings, sum, memory and lane nets as much as the risers),
so spacing or splitting the risers alone would not close it, and the
outline and pins are release 1.1's, frozen for the chip's floorplan. Release
3.0 therefore lists it as a miss: the top was closed and signed off without
crosstalk delay or noise analysis, while the tile was closed with the
coupling-aware aim (and its finished layout reads -18.1 ps in it). The
README's Known weaknesses and the integration notes' What sign-off did not
check say so.

Not run: no glitch or noise analysis of either level, beyond the count of
the cures above. The router's aim with neighbours is its model of a
sign-off with crosstalk, not a check of the sign-off command.

The report fails on bad inputs: with a database that does not exist it
stops with ``crosstalk_report: FAIL, missing input ...`` and exit 1, and
with a net name that matches nothing with ``crosstalk_report: FAIL, no net
matches no_such_net`` and exit 1.
