Power on the sustained workload
===============================

Both levels' power checks ran the testbench's workload run and averaged
its activity over the whole run. That run fills the event memory over APB
for 86.9 us with the link stalled, and only then runs its 2,560 valid
cycles (160 frames, every lane valid, six transmits). The tile's 1.03 mW
(tile-signoff-3) was therefore mostly the power of a stalled tile, and the
top's 115.8 mW (top-signoff-2) counted the tiles at that figure. The top's
``macro_power_mw`` of 103.8 mW is not SRAM power alone. It is the SRAMs'
Liberty figure (42.29 mW), the 3 mW per SRAM that the locked limits add to
it (45.0 mW) and the 16 tiles at their own run's 1.034 mW (16.55 mW). The
top's own cells drew 11.93 mW.

The ``[power]`` tables of ``signoff/saf_tile.toml`` and
``signoff/saf_top.toml`` now take the activity from the measured window of
the workload run, 86,925 to 89,485 ns, which is exactly the 2,560 valid
cycles over which the testbench measures throughput. The window was read
from the testbench's own run in the simulator, and the sign-off's activity
runs last the same 89,694 cycles.

Run power-1 is the power and IR checks alone (``--only power,ir``) on the
signed-off layouts of the clean rebuild of commit a51353b, with the
configuration of commit 5942ceb with uncommitted changes. Each level ran
from a copy of its configuration that points at that rebuild's files
(``build/power/configs``). The tile's partial run is not taken by the top,
so the top's copy gives the tile's 4.070 mW as ``power.macro_mw``; a first
top run without it counted the tiles at zero and was stopped after its
power check.

::

   tile, build/power/tile-2
   PASS  power        3 of 3 items passed, 451 s
           note: activity is counted from 86925 to 89485 ns of the run's 89694
   PASS  ir           2 of 2 items passed, 486 s
   drop/VDD 0.17643 % (at most 0.3), 1.23 mV at _09320_ (1.053, 38.07)
   drop/VSS 0.18929 % (at most 0.3), 1.32 mV at clkbuf_0__04814_ (1.08, 38.34)

   top, build/power/top-2
   PASS  power        4 of 4 items passed, 295 s
   PASS  ir           2 of 2 items passed, 1012 s
   drop/VDD 0.91343 % (at most 2.7), 6.39 mV at bcast_repeater_161_2 (209.304, 39.69)
   drop/VSS 0.92314 % (at most 2.7), 6.46 mV at bcast_repeater_152_2 (216.648, 39.42)
   figures: power_mw=199.27

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (tile-signoff-3, top-signoff-2)
     - Valid window (power-1)
   * - Tile power
     - 1.034 mW
     - 4.070 mW
   * - Tile internal, switching, leakage
     - 0.672, 0.342, 0.020 mW
     - 2.479, 1.574, 0.018 mW
   * - Tile drop, VDD and VSS
     - 0.114%, 0.117%
     - 0.176%, 0.189%
   * - Top's own cells
     - 11.93 mW
     - 46.80 mW
   * - 16 tiles
     - 16.55 mW
     - 65.13 mW
   * - 15 SRAMs, Liberty view
     - 42.29 mW
     - 42.34 mW
   * - 15 SRAMs, 3 mW each added by the limits
     - 45.00 mW
     - 45.00 mW
   * - Top power
     - 115.78 mW
     - 199.27 mW
   * - Top drop, VDD and VSS
     - 0.808%, 0.914%
     - 0.913%, 0.923%

The top's own cells draw four times as much in the window, 30 mW of it
switching on the broadcast trunks and their repeaters, and the worst drop
moves from the SRAM columns to the repeaters in the south margin. Both
levels stay well inside their shares of the drop.

The flow's own drop estimate (``flow/top/ir.tcl``) was run on the same
placed top into ``build/power/estimate``. It loads each tile with its budget
of 20 mW and each SRAM with 3 mW, 378 mW in all, and reads 8.28 mV (1.18%)
on ``VDD`` and 5.70 mV (0.81%) on ``VSS``, in the east SRAM column.

A tile run of the same kind on the tile layout then being rebuilt in
``build/tile`` (``build/power/tile-1``) gave 4.133 mW and 0.186%.

Open points: the window is fixed in ns and must move if the workload case
is written again, because the testbench prints no figure for the window's
ends. Both levels' ``power_mw`` now differ from ``runs/signoff.csv`` by far
more than the record check allows, so the next sign-off must be recorded.
The SRAM figures rest on a typical-only view and are estimates, and glitch
power is left out.
