Scan paths in shift mode over both routed levels
================================================

In the ``shift`` mode ``scan_en`` is no longer held at 1 by case analysis.
It is an input timed at the 10 ns test clock, with a fifth of the period as
its budget, so its switches between shift and capture are timed up to
every scan flip-flop and clock gate. ``test_mode`` is still held at 1.

Run scan-paths-1 (``make report-scan-paths``, script
``checks/scan_path_report.tcl``) ran on commit 075ea53 with uncommitted
changes. It read the routed tile written at 19:40 UTC and the routed top
written at 20:01 UTC on 23 December, and the tile's views written at 19:41
UTC. No input changed while it ran. It times the top flat over the 16
tiles, each level with its own parasitics, and then the routed top alone
over the tile's Liberty views, setup at SS and hold at FF, with propagated
clocks. Every driver had parasitics in the flat runs. The outputs are in
``build/flat_reports/scan_paths``.

.. list-table:: Scan paths, flat over both levels, slack in ps
   :header-rows: 1

   * - Group
     - Pins
     - Timed
     - Setup at SS
     - Hold at FF
   * - ``scan_en`` to SE, top (2,829 flops, 4 gates)
     - 2,833
     - 2,833 setup, 2,739 hold
     - +7,003.7
     - +102.0
   * - ``scan_en`` to SE, tiles (75,872 flops, 1,680 gates)
     - 77,552
     - 77,552
     - +6,911.7
     - +126.4
   * - Into the tiles' ``scan_in`` pins
     - 64
     - 64
     - +7,283.4
     - +38.8
   * - Out of the tiles' ``scan_out`` pins
     - 64
     - 64
     - +7,372.2
     - +137.1

::

   SS setup flat  scan_en to SE, tiles  77552  77552    6911.7   75872 flops, 1680 gates; worst at g_tile[12].u_tile/u_egress.g_bank[1].g_word[8].word_data[14]$_DFF_P_/SE
   FF hold  flat  scan_en to SE, top   2833   2739     102.0   2735 flops, 4 gates; worst at u_reset_tree.tile_reset_n[4]$_DFF_P_/SE
   FF hold  flat  tile_scan_in           64     64      38.8   64 at a top port; worst scan_in[8] -> g_tile[2].u_tile/u_settings.g_bank[1].g_row[9].member_setting[1]$_DFF_P_/SI
   FF hold  flat  tile_scan_out          64     64     137.1   64 at a top port; worst g_tile[0].u_tile/u_egress.g_bank[0].g_word[4].word_data[12]$_DFF_P_/QN -> scan_out[2]

Every scan enable pin is reached from ``scan_en`` and met. The 94 SE pins
of the top that have no hold path are most likely the ``pclk`` registers,
because the constraints drop hold from ``clk``, which times ``scan_en``, to
``pclk``. This was not traced pin by pin. Every tile chain enters from its
own ``scan_in`` port and leaves on its own ``scan_out`` port, as the top's
chain stitching connects them, so no boundary path starts or ends on
another chain element. The tightest scan path is hold into ``scan_in[8]``
of tile 2 at FF, with 38.8 ps.

The views in use carry setup and hold checks on ``scan_in[0]`` and on
``scan_en``. The views of 06:45 UTC, read before the rebuild, carried the
checks on ``scan_in[0]`` but none on ``scan_en``. The top alone over the
current views sees the boundary within 4 ps of the flat figures:

.. list-table:: Tile boundary, worst slack in ps
   :header-rows: 1

   * - Check
     - Group
     - Flat
     - Top over the views
   * - Setup at SS
     - into ``scan_in``
     - +7,283.4
     - +7,285.9
   * - Setup at SS
     - out of ``scan_out``
     - +7,372.2
     - +7,369.5
   * - Hold at FF
     - into ``scan_in``
     - +38.8
     - +42.6
   * - Hold at FF
     - out of ``scan_out``
     - +137.1
     - +133.1

Over the views, ``scan_en`` at the tiles' own pins has +6,914.2 ps of setup
and +130.2 ps of hold. The view runs found 27 drivers without parasitics in
the top's SPEF, which were not identified.

The report stops with a failure on a missing input, an empty group or a
figure that it cannot read. With the scan flip-flop pattern ``NOSUCH*`` it
printed ``scan_paths: FAIL, pattern NOSUCH* matches no instance`` and
exited with 1.

Not checked: the ``capture`` mode, the TT corner, hold at SS and setup at
FF, and the ``scan_in`` paths of the top's own chains. The first attempt of
this run read a tile netlist and parasitics from two different builds, as
the tile was rebuilt during it, and was discarded.
