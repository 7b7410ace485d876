Mutant check on the RTL as Yosys reads it
=========================================

The first mutant check of the top (run mutants-1, commit dfbf9f5) stopped
before drawing a mutant, because no bench run passed on the RTL as the
check's Yosys reads it:

::

   error run: with no mutant on, run test=workload of saf_top_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL workload, after: ERROR at
   87272.0 ns: cycle 87272: sum_valid 1 sum_frame 1 sum_data 00000000000000,
   expected 1 1 074860f1bd48fa

The same bench passed on the RTL as written. In a flattened build the
event memory's merged word kept only byte 0, so the memory rows, and with
them the tiles' settings, were nearly all zero. The merge placed each APB
byte at a variable position (``merged_word[{word_half, 5'(8 * b)} +:
8]``). Yosys turns that into shifts with a negative offset, written as
``x[$signed(offset) +: 64]``, and Verilator takes a negative base as zero.
A five-line test of the construct showed the difference between two
simulators.

The merge now takes each of the eight bytes at a fixed position from its
strobe and the word half (commit 708eb1b), with the same function. Every
run passed on the Yosys version, and the mutant check then ran. Five bench
changes answered the survivors of three draws.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - top, before the new tests
     - 27 of 30
     - 19 of 20
   * - top
     - 28 of 30
     - 20 of 20
   * - tile
     - 29 of 30
     - 19 of 20

The survivors left have no legal input that reaches them. Two change a
core-side access that lasts about 4 ``clk`` cycles, shorter than the
minimum ``presetn``. Two act only in ``test_mode`` in the two ``pclk``
cycles after ``rst_n`` falls and change only wait states, which the
specification leaves free. The tile's survivors write an interchanger word,
a settings row or the row register with a value that is overwritten before
any read, or that is unchanged. Any other part-select with a variable base
could meet the same simulator fault.
