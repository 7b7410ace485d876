SRAM clock gating (run sram-gating-1)
=====================================

Cause
-----

In release 1.1 the event memory's 15 SRAMs were clocked in every cycle. The
macro's Liberty charges the clock pin 1.345 pJ on each edge whatever
``ce_in`` does, about 2.7 mW a macro at 1 GHz, while ``sram_enable`` is high
in one cycle of sixteen during an event load and otherwise only for an APB
access. The sign-off's power check, run on a rebuild of release 1.1
(commit 3b0d9dd, ``signoff run signoff/saf_top_eco1.toml --only power``),
gave the SRAMs 42.34 mW of the top's 201.53 mW, 40.36 mW of it internal
power, that is the clock pins.

Fix
---

Each SRAM is clocked through a clock gate of its own (``saf_clock_gate`` in
``rtl/top/saf_event_memory.sv``), enabled by that SRAM's ``sram_enable``
bit, the signal on its ``ce_in``, with ``scan_en`` on the gate's test pin
as at the block's other gates. One gate for each SRAM, not one for all
fifteen, because an APB access enables one SRAM alone. The layout takes the
gates off the register tree and gives them a small tree of their own,
balanced to the mean arrival of the registers that the SRAMs talk to
(*Dinghy-SAF plan*, Clock).

Outside shift, an assertion in the event memory's RTL checks both ways that
SRAM k gets a clock edge in a cycle if and only if its enable is high in that
cycle. Two ``[[fault]]`` entries of the top's sign-off configuration hold
the gate's enable low (``tests/faults/sram_gate_enable_low.patch``) and
high (``tests/faults/sram_gate_enable_high.patch``); the sign-off's faults
check runs the bench on each and passed only because both fail it.

Power by part
-------------

Sign-off power, TT, the workload window of 2,560 cycles (86,925 to
89,485 ns), in mW. Release 1.1 is the rebuild above; release 2.0 is run
release-2.0-record (commit 784a326). The parts are the instances of the
sign-off's power table (``build/signoff/saf_top/power/instances.tsv``),
sorted by name and cell: SRAMs are the macros, the clock tree the
``clkbuf`` and ``clk`` instances, hold buffers the instances named
``hold*``. Each tile counts with its own run's power, and the sign-off adds
3 mW for each SRAM on top of its view (*Dinghy-SAF plan*, Power by part).

.. list-table:: Top power by part, mW
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 2.0
   * - SRAMs, their views
     - 42.34
     - 3.50
   * - of which internal power, the clock pins
     - 40.36
     - 1.53
   * - of which leakage
     - 1.93
     - 1.93
   * - SRAMs, the sign-off's 3 mW each
     - 45.00
     - 45.00
   * - Tiles, 16 copies at their own run's power
     - 64.90
     - 63.82
   * - Top's clock tree buffers
     - 2.22
     - 2.21
   * - Top's clock gates (ICG)
     - 0.01
     - 0.02
   * - Top's flip-flops
     - 4.75
     - 4.70
   * - Top's hold buffers
     - 1.18
     - 0.30
   * - Top's spare cells
     - 0.00
     - 0.03
   * - Top's other logic, repeaters and buffers
     - 41.14
     - 40.15
   * - Total
     - 201.53
     - 159.73

Gating alone was expected to give about 38.8 mW (the 40.4 mW of the
clock pins in all but 96 of the window's 2,560 cycles). Gating gave 38.84 mW
(42.34 to 3.50 mW for the SRAMs' views), and the top fell from 201.53 to
159.73 mW, under the goal of 170 mW, which the sign-off's goals check
judged. The other changes of the release add up to 2.96 mW less again: the
tiles 1.08 mW (16 copies of 4.06 to 3.99 mW), the top's hold buffers
0.88 mW and its other logic 0.99 mW. The spare cells cost 0.03 mW, most of
it the spare flops' clock pins.

Timing
------

The read data's capture, the write path and the APB read are timed at both
corners by the sign-off on the gated tree; their slack is part of the
top's figures in run release-2.0-record. The SRAMs' small tree hangs from
a net of the register tree up to 240 um away (96 um in release 2.0), and
its delay buffers bring each SRAM pin to within a few picoseconds of the
registers' mean arrival. In the routed top of release 2.0, at SS on
extracted wires, the 15 SRAM clock pins arrive at 496.4 to 507.3 ps, mean
502.5 ps, against 504.6 ps for the mean of the top's 2,763 ``clk``
registers (the top's final stage).
