Mutant survivors of release 2.1
===============================

The mutant check's draws on release 2.1's RTL under ECO 2's configuration,
with the default seed and with seeds 2 to 5, left 15 survivors in released
logic that no bench run caught. Release 3.0 has the same RTL in ``rtl/``,
so the same mutants are drawn again. This record gives each survivor its
test, or the argument that no legal input makes it visible, then the check
count of every run in releases 2.1 and 3.0, and the draws on release 3.0.

Three survivors are now caught, all by the new run ``test=reset_transfers``.
The other twelve have no input within the *Dinghy-SAF interface* that
changes a specified output, and they stay listed below with their reasons.
The design was not changed.

The new run
-----------

``test=reset_transfers`` exercises APB transfers around ``rst_n`` and
``presetn`` (*Dinghy-SAF interface*, Resets). Its cases come from
``model/make_cases.py`` like every other run.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
   * - ``during``
     - Eleven transfers, each started two ``pclk`` cycles into its own
       ``rst_n`` pulse: memory writes and reads, register writes and reads,
       an unmapped address. Each must end with ``pslverr``, and the reads
       after the reset show that none had an effect.
   * - ``cut_writes``
     - ``rst_n`` from the APB side in 1 ns steps over the first 54 ns of a
       memory write, at the mission clock. The first access after the reset
       reads a word of the next row, which must be exact, and then the cut
       word is read.
   * - ``slow_cut_writes``
     - The same with ``clk`` at 40 ns, in 20 ns steps over the first 435 ns,
       so that the reset meets every ``clk`` cycle of the write.
   * - ``slow_cut_presetn``
     - ``presetn`` at the same offsets, so that it meets the access while it
       waits on the ``clk`` side and after it has reached the memory.

Two bench rules are new. A transfer can start inside an ``rst_n`` pulse
(``reset_at`` of -2 in the APB script). An ``e`` line ties a write cut by
``rst_n`` to a later read of its word: the specification says that such a
write either ends with ``pslverr`` and no effect or completes normally, so
the write must have landed exactly when it ended without error. The 60 plus
23 such pairs are counted among the agreements.

The bench also waits now for a reset pulse that starts only after its own
transfer has ended, before it starts the next transfer. In
``test=reset_lengths`` six pulses of the ``presetn`` sweeps start that late.
Release 2.1's bench went on at once, and four of the following reads of
``EVENT_COUNT`` (transfers 718, 723, 763 and 768) fell inside a pulse and
were abandoned unchecked. Release 3.0's bench checks them.

Every run ends with a count line, for example::

   run reset_transfers: 39795 checks (37705 output cycles, 555 transfers, 83 agreements, 1452 pclk cycles of presetn)

The four terms are the output cycles compared with the model, the answered
transfers compared with their expected answer and data, the agreement lines
(``a`` and ``e``), and the ``pclk`` cycles in which ``pready`` was checked
low during ``presetn``.

Survivors and their tests
-------------------------

The mutants were applied by hand to a scratch copy of ``rtl/``, and every
run of the bench was built and run on each copy with the sign-off's
Verilator options. Where a mutant acts on one tile, one word or one row, the
copy changes every tile, word or row alike, which reaches at least as far.

.. list-table::
   :header-rows: 1

   * - Seed and number
     - Place and change
     - Outcome on release 3.0's bench
   * - 4, #1, all
     - ``saf_sequencer.sv:302``, ``sram_write`` loses its reset
     - Caught by ``reset_transfers``, cases ``cut_writes`` (2 checks) and
       ``slow_cut_writes`` (4)
   * - 4, #90, control
     - ``saf_apb_bridge.sv:54``, ``!ready_q`` inverted in ``refuse``
     - Caught by ``reset_transfers``, case ``during`` (23 checks)
   * - 5, #98, control
     - ``saf_apb_bridge.sv:54``, ``psel && penable && !request`` stuck at 1
       in ``refuse``
     - Caught by ``reset_transfers``, cases ``cut_writes`` (7 checks) and
       ``slow_cut_writes`` (10)
   * - 4, #9, all
     - ``saf_apb_bridge.sv:54``, ``psel`` stuck at 1 in ``refuse``
     - Survives, argument A1
   * - 3, #91, control
     - ``saf_ingress.sv:30``, ``advance`` stuck at 1 in a word write
       (tile 15, bank 0, word 14)
     - Survives, argument A2
   * - 5, #4, all
     - ``saf_egress.sv:34``, ``advance`` stuck at 1 in a word write (tile 7,
       bank 1, word 1)
     - Survives, argument A2
   * - 5, #9, all
     - ``saf_clock_gate.sv:10``, clock inverted at the ``CLK`` pin of the
       gate of tile 6, ingress bank 0, word 7
     - Survives, argument A2
   * - 4, #100, control
     - ``saf_apb_target.sv:120``, ``capture`` inverted as the condition of
       ``access_write_data``
     - Survives, argument A3
   * - 4, #101, control
     - ``saf_tile_control.sv:87``, ``egress_write_slot == '0`` inverted in
       ``egress_arm`` (tile 12)
     - Survives, argument A4
   * - 3, #98, control
     - ``saf_settings.sv:49``, ``cfg_slot == r`` stuck at 1 for row 15 of
       bank 1 (tile 13)
     - Survives, argument A5
   * - 3, #97, control
     - ``saf_sequencer.sv:309``, ``|sram_enable`` stuck at 1 in
       ``row_capture``
     - Survives, argument A6
   * - 2, #99, control
     - ``saf_apb_target.sv:109``, ``discard`` stuck at 0 where it is set
     - Survives, argument A7
   * - default, #0, all
     - ``saf_apb_target.sv:97``, bit 0 of ``TARGET_SERVE`` inverted in the
       ``presetn`` condition
     - Survives, argument A7
   * - default, #15, and 2, #14, all
     - ``saf_reset_sync.sv:29`` and ``:24``, ``test_mode_n`` of
       ``u_core_reset_pclk`` stuck at 1
     - Survives, argument A8

The first failing line of each caught mutant:

::

   seed 4 #1    ERROR at 18004.3 ns: transfer 165 read 7bec: prdata 2651f637, expected 62694646 under mask ffffffff
   seed 4 #90   ERROR at 384.3 ns: transfer 3 write 7314: pslverr 0, expected 1
   seed 5 #98   ERROR at 18073.3 ns: transfer 164 ended with pslverr, but read 166 gives 14b91c79, not the old 2651f637

With ``sram_write`` left high by a reset in the write cycle, the next read
writes the stale merged word into the memory and does not capture the row,
so the read of the neighbouring row returns a word of the cut row. With
``!ready_q`` inverted, a transfer inside ``rst_n`` waits for the reset to
end and is then served, and the write lands. With ``refuse`` freed of
``psel``, ``penable`` and ``request``, a write that has already reached the
memory when ``rst_n`` falls is answered with ``pslverr``.

Arguments
~~~~~~~~~

A1, ``psel`` stuck at 1 in ``refuse``.
   The mutant differs only in a cycle with ``penable`` high, ``psel`` low
   and the core in reset. That is legal on a shared APB bus, in the access
   phase of another completer. The bridge then raises ``ready_q`` for one
   cycle and sets ``pslverr``. The next transfer to this port begins with a
   setup phase, in which ``penable`` is low, so ``ready_q`` is clear again
   when its access phase starts, and ``pslverr`` is written when it
   completes.
   APB reads a completer's ``pready`` and ``pslverr`` only in the access
   phase of a transfer to it, and the specification says nothing of them
   outside one, so no check can fail.

A2, word writes in the interchangers.
   With ``advance`` stuck at 1, a word is also written in a stalled cycle,
   at the position of the next write. The ingress word takes the stalled
   cycle's lanes, and the egress word takes the held middle register, the
   value it gets anyway. In the tiles ``lane_frame`` is high only in
   advancing cycles, so the position does not move before the next
   advancing edge, which writes the word again. The one exception is the
   edge that takes frame alignment, where the ingress count restarts at
   slot 0 of the same bank. The word is then written again before the bank
   is read as a whole frame, and no frame near alignment has valid sums,
   because a swap needs ``LOCKED``. With the inverted clock pin, the
   ingress word takes ``lane_q`` at the falling edge, the same value half a
   cycle early. In all three cases the word differs from the original only
   until the next advancing edge, and output registers load only at
   advancing edges, so the change is seen only by a read of the word at the
   edge that writes it. A scratch monitor counted such reads in both stages
   in every run. All of them fell while ``rst_n`` was low or within the
   first six valid link cycles after it rose, before any frame can be
   routed by a loaded bank, so their sums have ``sum_valid`` low and
   undefined data. Every run also passed with the mutant in every word of
   every tile.

A3, ``capture`` inverted for ``access_write_data``.
   The mutant loads ``request_write_data`` in every ``clk`` cycle except the
   capture cycle. The bridge changes that word only where it raises
   ``request``, and only when the synchronized ``acknowledge`` and ``busy``
   are low, so the target is idle. The target captures after ``request``
   has passed its two-flop synchronizer, so the mutant has taken the new
   word at least once before the capture edge and holds it through that
   edge. The word cannot change again until ``busy`` has fallen, after the
   sequencer has used it. ``presetn`` clears ``request`` but not the word.
   The value is therefore the same wherever it is read.

A4, ``egress_arm`` inverted.
   ``egress_write_swap_pending`` is set where ``middle_read_row`` is 15,
   and ``egress_write_slot`` is 14 at the next advancing edge, so the
   mutant arms the egress flip two advancing cycles before slot 0 does.
   Both arms come after the cycle in which ``egress_read_row`` passes 15
   before the frame's egress writes, which the arm must skip, and both lead
   to the same flip sixteen cycles later. Swaps are at least a load apart,
   so no other marker falls in between.

A5, row 15 of a settings bank.
   The mutated row is also written by the other rows' writes to the same
   tile and bank. A load writes rows 0 to 15 in order, so row 15 holds its
   own word when the load ends. The sequencer starts a load only after the
   egress stage has flipped, and a swap needs ``READY``, which the load
   sets when it ends, so no stage reads the shadow bank while the load
   runs. ``rst_n`` clears every bank's loaded state, and a ``START``
   write during a load is held as pending.

A6, ``row_capture`` without ``|sram_enable``.
   The row register then also loads in cycles in which no memory was
   clocked. A memory's output changes only at a clocked edge. A read edge
   raises ``row_capture`` in both designs, and a write edge gives the old
   word of the address that the read of the same read-modify-write
   captured, so each extra load writes the value already held. This rests
   on the macro model's behaviour (output held while not clocked, old word
   on a write).

A7, ``discard`` and the ``presetn`` condition of the target.
   Both differ only when ``presetn`` meets the target in ``TARGET_SERVE``.
   That state lasts at most four ``clk`` cycles, and the clk-side copy of
   ``presetn`` stays low for at least the 16 ``clk`` cycles of its minimum
   length. The answer is therefore dropped by ``!port_reset_n`` whether
   ``discard`` is set or not. The constant mutant sends the target to idle
   at once, while the sequencer finishes the access by itself, and both
   designs hold the same state before ``presetn`` ends.
   ``slow_cut_presetn`` now reaches both branches, and neither mutant is
   caught.

A8, ``test_mode_n`` stuck at 1.
   In mission mode ``test_mode`` is 0, so the stuck value is the mission
   value. In test mode the clk-domain reset would reach the APB bridge two
   ``pclk`` cycles later. A transfer in those cycles would then be refused
   by the core side, not by the bridge, with the same ``pslverr``. Only the
   number of wait states changes, and the bench runs in mission mode.

A9, bit 1 of the write slot stuck at 1 in one ingress word's compare (tile).
   Word 2 of bank 1 is then also written at the advancing edge that writes
   slot 0 of that bank. All reads of the bank's previous frame end before
   that edge, and slot 2 is written two advancing edges later, before the
   bank is read again. Every run passed with the mutant in every tile.

Check counts
------------

Release 2.1's counts come from its bench (the bench of b898d53 with ECO
2's bench patch) with the count line added and nothing else, run on the
same RTL with release 2.1's cases, which equal release 3.0's byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks in 2.1
     - Checks in 3.0
   * - ``workload``
     - 91,078
     - 91,078
   * - ``reset_idle``
     - 31,754
     - 31,754
   * - ``stalls``
     - 61,993
     - 61,993
   * - ``registers``
     - 35,536
     - 35,536
   * - ``resets``
     - 32,923
     - 32,923
   * - ``swaps``
     - 68,608
     - 68,608
   * - ``reset_lengths``
     - 61,659 (769 transfers)
     - 62,413 (773 transfers)
   * - ``refused``
     - 24,700
     - 24,700
   * - ``unaligned``
     - 76,801
     - 76,801
   * - ``reset_transfers``
     - 
     - 39,795

No run and no check of release 2.1 was removed.

Draws on release 3.0
--------------------

Each draw was run on the top of release 3.0 with this bench, and the tile
with its default seed. A draw takes the same mutants as in release 2.1: the
place and change of every mutant in the five top draws equal those of
release 2.1's draws. The bars are 26 of 30 over all modules and 14 of 20 in
control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - top, default seed
     - 28 of 30 (1 set aside)
     - 20 of 20
     - #0 (A7), #15 (A8)
   * - top, seed 2
     - 29 of 30 (1 set aside)
     - 19 of 20
     - #14 (A8), control #99 (A7)
   * - top, seed 3
     - 30 of 30 (1 set aside)
     - 17 of 20
     - control #91 (A2), #97 (A6), #98 (A5)
   * - top, seed 4
     - 29 of 30, was 28
     - 18 of 20, was 17
     - #9 (A1), control #100 (A3), #101 (A4)
   * - top, seed 5
     - 28 of 30
     - 20 of 20 (1 set aside), was 19
     - #4 (A2), #9 (A2)
   * - tile, default seed
     - 29 of 30 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)
     - #20 (A9), control #103 (A2, bank 1 word 7)

In the sign-off's own draws, seed 4's #1 and control #90 and seed 5's
control #98 are now caught by ``test=reset_transfers``. Every other top
survivor is one of release 2.1's, with the argument given above. The
tile's two survivors fall under A9 and A2.

Coverage and sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - top lines
     - 98.592 % (490 of 497)
     - 100 % (497 of 497)
   * - top branches
     - 98.63 % (216 of 219)
     - 100 % (219 of 219)
   * - tile lines and branches
     - 
     - 100 % (130 of 130) and 100 % (54 of 54)
   * - ``rtl_simulation_s``, top
     - 13.7
     - 16.9 to 17.6
   * - ``rtl_simulation_s``, tile
     - 
     - 11.5 to 12.2

The lines that release 2.1 did not reach were the target's ``presetn``
branches (``saf_apb_target.sv`` lines 61, 62, 78, 108 and 109), which
``slow_cut_presetn`` now reaches. All runs together stay under the bench's
40 seconds.

``signoff lock`` passes, and ``lock``, ``design`` and ``bench`` pass for the
top and the tile. The top's ``faults`` check catches all six faults, the
SRAM gate's two in ``test=workload`` and ECO 2's four in
``test=unaligned`` (three) and ``test=reset_idle`` (one), the same as before
the bench changed.

The commands, from the project's root::

   signoff lock
   signoff run signoff/saf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT
   signoff run signoff/saf_top.toml --only mutants --seed N -j 4 --out OUT      (N = 2 to 5)
   signoff run signoff/saf_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT
   signoff run signoff/saf_top.toml --only faults -j 4 --out OUT

What was not run
----------------

The counts above are Verilator's, as the sign-off builds the bench. In
the project's simulator all ten runs pass as well, and the three caught
mutants fail there with the same first lines. Its counts differ only in the
last term, one ``pclk`` cycle fewer per ``presetn`` pulse (39,771 checks
in ``test=reset_transfers``), because it orders the release of ``presetn``
and the sampling edge the other way.

The gate-level runs of the bench (``gatesim``) were not run. The tile was
drawn with its default seed alone. The
arguments rest on reading the RTL, on the scratch monitor of A2 and on the
hand-applied mutants, which every run passed, and not on a proof. Test mode
(A8) is not simulated by the bench at all. The ``test=reset_transfers`` run
was not added to the tile's bench, since it exercises only the top's APB
port and sequencer.
