One reference for the port budgets (run flat-4)
===============================================

The port budgets of the top count from ``at_mean_arrival clk``: the mean
clock arrival over the registers, with the input and output delays launched
from the register pin nearest that mean. The sign-off times the top on the
tile's views, so the procedure leaves the tiles out as macros, and the mean
comes from the top's own ``clk`` registers (tiles, SRAMs and clock gates
left out). The integration notes give the chip the same reference. The
project's flat check links the tiles' netlists instead. The same procedure
then saw every ``clk`` register, the tiles' among them (78,810 in all), and
chose a tile register as the reference pin. At FF that pin arrived 17.1 ps earlier
than the sign-off's, so the flat check launched every input port 17.1 ps
earlier for hold. The flow covered the difference by asking the lane and
trigger ports for 18 ps more hold (``set_input_delay -min -18`` in the flow
constraints), a figure measured once in run hold-2.

Fix. The flat check now disables each tile's clock root (the input pins on
the tile's inner ``clk`` net) while the mode's constraints choose their
reference pin, and enables the roots again before anything is timed. The
procedure then counts the same registers as the sign-off. The check fails when
a tile register keeps its clock while the roots are disabled, and when the
constraints as written back hold no single reference pin for ``clk``. It
prints the pin, the mean and the pin's early and late arrival, and the worst
hold from the lane and trigger ports, in a second table of its summary. The
18 ps line is removed from the flow constraints.

Both readings on release 2.1's routed top and tile (the build of commit
b898d53, routed with the 18 ps), mission mode, flow parasitics:

.. code-block:: text

   flat_timing: FF func, clk reference 301.3 ps, pin u_link.tile_frame[6]$_SDFF_PP0_/CLK at 281.0 ps early and 321.5 ps late
   flat_timing: FF func, hold from lane_data 25.0 ps at u_link.lane_q[618]$_DFF_P_/D

With the old rule the same session chose
``g_tile[12].u_tile/u_settings.g_bank[0].g_row[11].ingress_setting[10]$_DFF_P_/CLK``
at 263.9 ps early (run hold-2 read 265.3 ps on the top of its time).

.. list-table:: Reference of ``clk`` (ps)
   :header-rows: 1

   * - Corner
     - Rule
     - Mean
     - Pin, early
     - Pin, late
     - Pin
   * - SS
     - Every ``clk`` register (old)
     - 454.8
     - 421.4
     - 488.2
     - a register of tile 1
   * - SS
     - The top's own registers (new)
     - 471.2
     - 440.7
     - 501.6
     - ``u_sequencer.cfg_write[0]``
   * - FF
     - Every ``clk`` register (old)
     - 283.3
     - 263.9
     - 302.7
     - a register of tile 12
   * - FF
     - The top's own registers (new)
     - 301.3
     - 281.0
     - 321.5
     - ``u_link.tile_frame[6]``

The top read on the tile's views in the sign-off's way (tile LEF and
Liberty, the same constraints and parasitics) takes the same pin, mean and
arrivals at both corners as the new flat rule.

.. list-table:: Worst hold from the ports at FF, mission mode (ps)
   :header-rows: 1

   * - Ports
     - Flat, old rule
     - Flat, new rule
     - Top on the tile's views
   * - ``lane_data``
     - 7.9
     - 25.0
     - 25.0
   * - ``lane_frame``
     - 35.1
     - 52.2
     - 52.2
   * - ``lane_valid``
     - 30.3
     - 47.4
     - 47.4
   * - ``trig``
     - 43.4
     - 60.5
     - 60.5

Each figure moves by the 17.1 ps between the two pins' early arrivals. The
released sign-off report has no item for a port group. Its worst hold item at
FF is 3.9 ps, from ``paddr[10]`` to ``u_bridge.request_address[10]`` (its own
extraction), which bounds the lane and trigger paths from below. ``make
report-input-hold`` on that top gives 25.0 (``lane_data``), 47.4
(``lane_frame`` and ``lane_valid`` together) and 60.5 ps (``trig``). The
worst flat hold stays 4.8 ps at FF and 19.8 ps at SS, on ``paddr[10]``.

The later reference also moves the input setup checks. At SS the flat
setup WNS falls from 42.7 to 29.3 ps on ``lane_data[433]`` to
``u_link.lane_q[433]`` (the sign-off's worst setup item at SS, 24.2 ps on
the same path), and at FF from 231.9 to 213.1 ps on ``lane_valid`` to
``u_link.tile_swap[4]`` (sign-off 206.2 ps on the same path). The old
flat reading was too kind to the input setup checks by the difference of the
two pins' late arrivals, 13.4 ps at SS and 18.8 ps at FF.

These lane and trigger figures are of a top repaired with the 18 ps. A top
built without it gives the release figures, which ``make check-flat-timing``
prints in the same table.

The check was seen to fail on a bad input. The synthesized top over the
placed tile, which has no clock tree inside, gave ``flat_timing: FAIL, 800
tile registers kept their clock while the reference was chosen``. The fault
script runs the same command as its case ``flat_reference_tile_clocked``.

``make check-flat-timing`` with the release 2.1 layouts passed in every mode
at SS and FF. The capture and shift modes take the same reference and give
the same port figures as the mission mode:

.. code-block:: text

   corner mode          mean pin early  pin late  lane_data lane_frame lane_valid       trig   reference pin
   SS  func         471.2     440.7     501.6       45.4      107.0      101.4      161.0   u_sequencer.cfg_write[0]$_SDFF_PP0_/CLK
   FF  func         301.3     281.0     321.5       25.0       52.2       47.4       60.5   u_link.tile_frame[6]$_SDFF_PP0_/CLK

Not checked: the ideal-clock reading on the placed levels (one ideal run on
the routed levels at FF passed). The top on the tile's views was read with
the flow's parasitics, not with the sign-off's own extraction. Only the new
case's command was run, not the whole fault script.
