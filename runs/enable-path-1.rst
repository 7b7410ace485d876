Enable path over both routed levels
===================================

The statement of work accepts the block only when the enable path is met in
one cycle at 1.0 GHz. *Dinghy-SAF plan*, Advance and clock gating, defines
it as ``valid_q``, or one of its copies clocked on the same edge, to the
farthest clock gate enable. In the netlist the copies are
``u_link.valid_q`` (the top's trunk and sum stages) and
``u_link.tile_advance[0]`` to ``[15]``, one for each tile's ``advance``
port, and the gates are the ``ICGx1`` cells behind ``saf_clock_gate``.

Run enable-path-1 (``make report-enable-path``, script
``checks/enable_path_report.tcl``) ran on commit 075ea53 with uncommitted
changes. It read the routed tile written at 19:40 UTC and the routed top
written at 20:01 UTC on 23 December, both rebuilt from the working tree,
and the report checks that no input changed while it ran. It links the top
over the tile's netlist, reads the top's parasitics and the tile's for each
of the 16 instances, and times the ``func`` mode with propagated clocks,
setup at SS and hold at FF, in two sessions. Every driver had parasitics.
It finds one path to each gate enable that a copy reaches, and places both
ends from the routed DEFs to give the distance between them. The outputs
are in ``build/flat_reports/enable_path``.

::

   SS setup: 17 start registers, 1684 gate enables, 1171 reached, 513 not reached
   SS setup worst slack 140.3 ps over 373.4 um, u_link.tile_advance[7]$_SDFF_PP1_/QN -> g_tile[7].u_tile/u_accumulator.u_sum_gate.u_cell/ENA
   SS setup farthest gate 426.7 um, slack 386.8 ps, u_link.tile_advance[6]$_SDFF_PP1_/QN -> g_tile[6].u_tile/u_ingress.u_output_gate.u_cell/ENA
   SS setup worst to any endpoint 139.0 ps, u_link.tile_advance[7]$_SDFF_PP1_/QN -> g_tile[7].u_tile/u_accumulator.sum_frame$_SDFFE_PP0P_/D
   FF hold worst slack 88.5 ps over 38.1 um, u_link.tile_advance[0]$_SDFF_PP1_/QN -> g_tile[0].u_tile/u_ingress.u_address_gate.u_cell/ENA

.. list-table:: Worst slack of the enable path, in ps
   :header-rows: 1

   * - Gates
     - Count
     - Setup at SS
     - Hold at FF
     - Farthest, um
   * - Tile 7 (column 1, top row)
     - 73
     - +140.3
     - +210.6
     - 375.0
   * - Tile 11 (column 2, top row)
     - 73
     - +144.0
     - +246.9
     - 376.6
   * - Tile 3 (column 0, top row)
     - 73
     - +189.4
     - +179.2
     - 283.8
   * - Tile 0 and tile 4 (bottom row)
     - 73 each
     - +422.0, +398.7
     - +88.5, +98.0
     - 118.6, 112.6
   * - The top's trunk and sum gates
     - 3
     - +312.1
     - +284.9
     - 426.5
   * - All reached gates
     - 1,171
     - +140.3
     - +88.5
     - 426.7

The enable path is met with 140.3 ps of setup slack at SS, against the
review's estimate of about 130 ps, and with 88.5 ps of hold slack at FF.
The worst path runs from the copy of tile 7 to the gate of the tile's sum
register, whose enable also decodes the adder slot. The same copy reaches
the tile's ``sum_frame`` register at 139.0 ps, the worst of its paths to any
endpoint.

The 513 enables that no copy reaches are the 32 shadow row gates of each
tile and the event memory's row gate. The plan gives these gates the
decoded ``cfg_write`` alone, so they are not on the enable path.

An earlier run of the report on the previous layouts (tile written at 19:03
and top at 19:23) gave +156.2 ps of setup at SS and +71.2 ps of hold at FF.
In those layouts the copies were not all placed under their own tile
column: the copy for tile 11 stood at x = 11 um, under column 0, and the
longest enable path ran 474 um with 255.8 ps of slack. The outputs of that
run are in ``build/flat_reports/enable_path_earlier``.

The report stops with a failure when a start or gate pattern matches
nothing. Given the start patterns ``u_link.valid_q*`` and
``u_link.no_such_copy*`` it printed
``enable_path: FAIL, start pattern u_link.no_such_copy* matches no register``
and exited with 1.

Not checked: the ``capture`` and ``shift`` modes, the TT corner, hold at SS
and setup at FF. The distance is Manhattan between the cells' placement
origins, not the routed wire length, and it can be off by a cell's size.
