Spare cells (run spares-1)
==========================

Release 1.x had no spare cells, so no change to it could be made in metal
alone. Release 2.0 lays both levels with clusters of spare gates, added by
``flow/common/spare_cells.tcl`` after the first global placement, into the
rows that the floorplan already has. The mix, the names and the rules are in
*Dinghy-SAF plan*, Spare cells. The figures below are those of the routed
levels of the release record run (commit 784a326, ``make -j2 signoff
SIGNOFF_FLAGS=--record``), read from ``build/tile/reports/spare_cells.rpt``,
``build/top/reports/spare_cells.rpt`` and the final stages' logs.

Mix and share
-------------

Each cluster holds 13 cells: two ``INVx2``, two ``BUFx2``, two ``NAND2x1``,
two ``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``AO22x1`` (a
two-input multiplexer with one spare inverter on its select), one
``SDFHx1`` scan flop and one ``TIELOx1`` that ties every input of the
cluster low. All are of the LVT library.

.. list-table:: Spare cells by level, routed
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Other cells, without taps, fill and macros
     - Share
   * - Tile
     - 10
     - 130
     - 11,904
     - 1.09%
   * - Top, its own cells
     - 20
     - 260
     - 23,033
     - 1.13%

Places
------

The script lays a regular grid over the core and drops a site that falls on
a placement blockage (the channels between the tiles), on an exclusive
region, within the SRAM halo, or within the 12 rows beside each tile that
hold the broadcast repeaters and trunk registers. A cluster takes two rows.
Coordinates are the lower left corner of the cluster's first cell, in um
from the die's origin.

.. list-table:: Clusters of the tile
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
   * - ``spare_0``
     - 8.370
     - 8.910
   * - ``spare_1``
     - 28.188
     - 8.910
   * - ``spare_2``
     - 67.716
     - 8.910
   * - ``spare_3``
     - 8.370
     - 26.460
   * - ``spare_4``
     - 28.188
     - 26.460
   * - ``spare_5``
     - 47.952
     - 26.460
   * - ``spare_6``
     - 67.716
     - 26.460
   * - ``spare_7``
     - 28.188
     - 43.740
   * - ``spare_8``
     - 47.952
     - 43.740
   * - ``spare_9``
     - 67.716
     - 43.740

.. list-table:: Clusters of the top
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
     - Where
   * - ``spare_0``
     - 22.140
     - 22.680
     - south margin
   * - ``spare_1``
     - 68.418
     - 22.680
     - south margin
   * - ``spare_2``
     - 114.642
     - 22.680
     - south margin
   * - ``spare_3``
     - 160.866
     - 22.680
     - south margin
   * - ``spare_4``
     - 207.090
     - 22.680
     - south margin
   * - ``spare_5``
     - 253.314
     - 22.680
     - south margin
   * - ``spare_6``
     - 299.592
     - 22.680
     - south margin
   * - ``spare_7``
     - 345.816
     - 22.680
     - south margin
   * - ``spare_8``
     - 392.040
     - 66.690
     - between the SRAM rows
   * - ``spare_9``
     - 438.264
     - 66.690
     - between the SRAM rows
   * - ``spare_10``
     - 392.040
     - 242.190
     - between the SRAM rows
   * - ``spare_11``
     - 438.264
     - 242.190
     - between the SRAM rows
   * - ``spare_12``
     - 22.140
     - 286.200
     - north margin
   * - ``spare_13``
     - 68.418
     - 286.200
     - north margin
   * - ``spare_14``
     - 114.642
     - 286.200
     - north margin
   * - ``spare_15``
     - 160.866
     - 286.200
     - north margin
   * - ``spare_16``
     - 207.090
     - 286.200
     - north margin
   * - ``spare_17``
     - 253.314
     - 286.200
     - north margin
   * - ``spare_18``
     - 299.592
     - 286.200
     - north margin
   * - ``spare_19``
     - 345.816
     - 286.200
     - north margin

What they cost and what checks them
-----------------------------------

- The spare flops are clocked by ``clk`` through the tree and are on no scan
  chain; the scan stitch, the re-stitch on the tree, the scan shift check
  and the floorplan check leave out every instance named ``spare_*``. The
  sign-off's scan-shift and structure checks passed with them.
- Their power in the tile's workload window was 0.013 mW of 3.99 mW, most
  of it the ten flops' clock pins (run hold-2 lists the tile's power by
  part).
- None of the gates is reached by any function, so no mutant, bench or
  equivalence point touches them. The sign-off's equivalence check compares
  the routed netlists with the RTL, with the spare cells' open outputs
  unread.

Notes
-----

- The flop is left free of ``dont_touch``, since a flop so marked stops the
  clock-tree builder; it is only named.
- The kit has no two-input multiplexer cell among the libraries that the
  flow loads, so ``AO22x1`` with a spare inverter stands in for one.
- The table of the top's clusters comes from the same run's placement; a
  change of the top's floorplan or margins moves them.
