Reset bypass and the crossing check
===================================

The crossing check of the synthesized top (run crossings-1, on the netlist
of commit 6fda6d2 placed in an empty floorplan) failed one item of 12:

::

   fail reset/rst_n: rst_n to u_reset_tree.reset_stage_n: stage 1 of 2
   (u_reset_tree.reset_stage_n) must feed one flip-flop of its own clock
   and nothing else, and feeds u_link.tile_advance[0], ...

The test-mode bypass after the reset synchronizer was written as a select.
Synthesis mapped it to an OA222 with the consensus term ``rst_n &
synchronized``, which keeps ``rst_n`` on a live path to the reset tree
when ``test_mode`` is 0, so the check took the reset tree's first register
for a synchronizer stage. Rewriting the select as and-or logic gave the
same cell.

The bypass is now an instantiated inverter and AO22 cell in
``saf_reset_sync``, which synthesis keeps. Run crossings-2 (commit 2a5ab7c)
passed 12 of 12 items, and the bench still passed all its runs.
