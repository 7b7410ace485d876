First synthesis and the planned size
====================================

The first synthesis of both levels at SS with the 1.0 GHz clock (run
synth-1, netlists of commit 780330b) counted far fewer cells than the plan
estimated. The register count matched the plan, so the difference is in the
plan's estimate of the logic around the registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flip-flops
     - Cell area (um2)
     - After scan swap (um2)
   * - tile, 4 selects
     - 26,000
     - 9,308
     - 4,742
     - 1,982.7
     - 2,328.4
   * - tile, 3 selects
     - 
     - 7,864
     - 
     - 
     - 
   * - top, own logic
     - 13,000
     - 6,708
     - 2,829
     - 1,149
     - 1,355

Four selects come nearest the estimate of 26,000 cells per tile, so
``SELECTS`` stays at 4. The planned size is corrected to the count rather
than the design being padded: about 9,300 cells per tile at synthesis, 10,953
after placement and 16,011 routed (run tile-route-1, hold buffers and the
clock tree included, fill and taps not), and about 7,000 of the top's own
at synthesis. The whole block then holds about 280,000 placed cells rather
than 430,000. The tile outline shrinks with it, from the
plan's 100 x 67 um to 80.19 x 53.46 um at 56% utilization with the scan
flops.

The 64:1 selects map to far fewer cells than a tree of two-input
multiplexers, which is where the estimate was highest. The locked cell
limits (52,000 per tile, 26,000 for the top's own logic) are bounds on the
synthesized size and are met.
