ECO 1 run
=========

ECO 1 adds the ``REFUSED`` register (*Dinghy-SAF interface*, Registers) to
the released top as a change on its routed database. The RTL and testbench
changes are the patches in ``eco/eco1``, which make applies to a copy of the
released sources in ``build/eco1/src``. The ECO's stages (``flow/eco``) start
from the released top's routed database before fill, ``build/top/5_route.odb``,
and leave it as it is. Run eco1 is the working build at commit 4c4dc82,
signed off with ``--record`` (30 checks passed; the levels check read a tile
report of the commit before the window figures were recorded). Run
release-1.1 repeats it from a clean checkout.

The stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Database
   * - ``0_start``
     - Writes the released routed top's netlist and DEF, which the frozen
       check compares with
     - ``0_start.def``, ``0_start.v``
   * - ``1_compare``
     - Proves the released and the patched synthesis equal register by
       register, and lists the registers that differ and the new ones
     - ``compare/changed.txt``
   * - ``1_edits``
     - Copies the cones of the changed sinks from the patched synthesis,
       down to nets that the routed top already has
     - ``1_edits.tcl``
   * - ``2_patch``
     - Adds the cells, moves the changed sinks, removes what only the old
       cones read, places the new cells with every released cell locked,
       clocks and stitches the new flops, and routes globally the nets
       whose pins changed
     - ``2_patch.odb``
   * - ``3_repair``
     - Times the paths through the patch and into its flops on global
       routes, and repairs only where they miss, with released cells
       untouched
     - ``3_repair.odb``
   * - ``5_route``
     - Routes in detail the nets whose wires the patch removed
     - ``5_route.odb``
   * - ``6_final``, ``6_gds``
     - The released top's finishing script and GDS merge: fill, checks,
       views and extraction
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``

The comparison found ``access_error`` changed and the eight flops of the
count new. Eight more sinks, ``access_read_data[7:0]``, read the new flops,
which the difference finds by itself. In the patched synthesis the cones of
these 17 registers hold 427 cells. The nets that they share with the routed
top are not copied: 329 nets matched by structure (buffers, inverter pairs,
drive and threshold set aside), and 40 more by function, each proved over
every pattern of its leaves (20 leaves at most). That leaves 100 cells, 8 of
them the new scan flops, which is the goal on ``cells_added``. Eight random
matches were refuted by the full patterns, and 22 candidates had too many
leaves to prove and were copied.

Results
-------

.. list-table:: Frozen figures (sign-off of ``signoff/saf_top_eco1.toml``)
   :header-rows: 1

   * - Figure
     - Goal
     - Run eco1
   * - Cells added
     - at most 100, the copied cones and no repair
     - 100
   * - Cells removed
     - at most 43, the gates that only the old cones read
     - 43
   * - Cells resized
     - 0
     - 0
   * - Released cells moved
     - 0
     - 0
   * - Nets rerouted
     - 
     - 275
   * - Ports, pins, pin order, outline
     - unchanged
     - unchanged
   * - Clock tree
     - only the new flops, listed as exceptions
     - 8 sinks added to leaf ``clknet_leaf_79_clk``

The new flops hang on the nearest leaf of the ``clk`` tree that no clock
gate serves, 1.4 to 5.6 um from its buffer. They go into chain 66 behind
``u_target.response_read_data[24]``, a flop on the same leaf whose successor
shares it, and the chain grows from 911 to 919 flops. On global routes the
paths through the patch had +298.2 ps of setup and +23.4 ps of hold, so the
repair stage changed nothing. The router left no violation.

.. list-table:: Timing, clocks and power, ``func`` mode (sign-off of each configuration, run release-1.1)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup slack at SS
     - +39.4 ps
     - +39.4 ps
   * - Setup slack at FF
     - +215.2 ps
     - +214.7 ps
   * - Hold slack at SS
     - +21.6 ps
     - +21.6 ps
   * - Hold slack at FF
     - +6.9 ps
     - +6.9 ps
   * - Clock latency at SS, mean at the top's registers
     - 449.4 ps
     - 449.5 ps
   * - Clock skew at SS, top's registers
     - 26.4 ps
     - 26.4 ps
   * - Power, sustained workload, TT
     - 201.52 mW
     - 201.53 mW
   * - Static IR drop
     - 0.921%
     - 0.921%

.. list-table:: Flat timing over both levels (own check, run release-1.1)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup WNS at SS, ``func``
     - +28.1 ps
     - +28.1 ps
   * - Hold WNS at FF, ``func``
     - +7.2 ps
     - +7.2 ps
   * - ``clk`` insertion delay at SS, derated
     - 458.3 to 496.0 ps, 78,622 pins
     - 458.3 to 496.0 ps, 78,630 pins
   * - ``clk`` skew at SS and FF
     - 37.7 and 36.4 ps
     - 37.7 and 36.4 ps
   * - Enable path, setup at SS and hold at FF
     - +142.7 and +86.7 ps (release-1.0)
     - +142.7 and +86.7 ps

The worst setup and hold slacks of the top are those of release 1.0, so
its worst paths do not pass through the patch. Setup at FF falls by 0.5 ps
and the mean clock latency rises by 0.1 ps, from the eight new loads on
one leaf of the tree.

No timing exception was added: the ECO reads the released constraints, and
the new register is a ``clk`` register read through the APB handshake that
the released crossings already qualify.

Tests
-----

The patched testbench adds the run ``test=refused`` (2.2 s), whose eight
named cases cover counting, saturation, clearing, writes with ``pstrb[0]``
low, neighbouring addresses, the meeting case, ``rst_n`` alone and
``presetn`` alone, each reset followed by an access in the first cycle
after it ends. The reference model counts too, and only the registers case
of the released runs changed, in the three lines that expected
``pslverr`` at ``0x8010``. Built against the release 1.0 RTL, the run
failed in every case (246 checks, 192 of them in the meeting sweep); on the
patched RTL it passes.

.. list-table:: Function checks of the ECO configuration (run eco1)
   :header-rows: 1

   * - Check
     - Result
   * - Bench, eight runs on the patched RTL
     - all pass, 31.5 s together
   * - Coverage, lines and branches
     - 98.6% and 98.6%, every line and branch of the new logic reached
   * - Mutants, all and control logic
     - 28 of 30 and 20 of 20; both survivors lie in released logic. Seeds 2
       and 3 drew six mutants in the new counter, and all were caught.
   * - Gate simulation, patched synthesis and ECO netlist
     - every run passes, from random starts and all ones
   * - Equivalence, ECO netlist against the patched synthesis and RTL
     - pass, with ``scan_en`` held at 0 as in the released configuration

What failed on the way
----------------------

- The first difference matched shared nets by structure alone and copied
  354 cells, with 52 released cells removed and 1,307 nets rerouted. The
  patched synthesis had rebuilt shared logic (an enable by De Morgan's
  rule, for one), so structure missed nets of equal function. Matching by
  function, with each match proved, cut the patch to 100 cells.
- The chain splice first took the flop nearest the new ones,
  ``u_memory.row_data[844]``, which sits behind the memory's clock gate and
  is clocked 46 ps before the new flops' leaf. The hop into the new flops
  missed hold by 1.5 ps at FF after routing, while the repair stage, which
  looked only at paths through the patch's gates, had not seen it. The
  splice now keeps to the new flops' own leaf, and the repair stage times
  paths into the new flops too.
- The splice's chain trace stopped at the synthesis's own inverters on a
  hop, so it saw 706 of chain 66's 911 flops and gave the wrong length. It
  now follows inverters as the scan shift check does.
- The whole sign-off needs the tile's report: a run before the tile's own
  sign-off stopped at the power and IR checks, and one after it failed the
  levels check until the tile's report passed.
