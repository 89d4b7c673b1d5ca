M2: cases for surviving mutants
===============================

Run C1 left eight survivors on the RTL of commit c170700. Each was read
against the specification and given a directed case where it changes what
the ports show. The mutant check then ran again on a copy of the project
with the new cases (``--only mutants -j 4``):

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - C1 (before)
     - 28 of 30
     - 14 of 20
     - 11, 30, 91, 92, 94, 96, 104, 105
   * - M2 (after)
     - 29 of 30
     - 16 of 20
     - 30, 91, 92, 94, 104

Caught now, each seen failing on its mutant:

- 11 (reset synchronizer's bypass stuck): the new run ``test=testmode``
  holds ``test_mode`` high and resets the pixel domain in mid-line; the
  mutant leaves ``rec_valid`` high during the reset.
- 96 (comparator's input valid not reset): ``test=reset_px`` keeps words
  outside a line running through a reset and checks ``DROPPED_WORDS``
  exactly; the mutant reads 6 where 5 is expected.
- 105 (held-entry comparison of one rename slot inverted): ``test=overflow``
  adds frames with 15 ordinary merges and a held one, then 16 merges on the
  next line; the mutant misses the overflow line.

Still surviving, with no case: 30 (one skip group of the matcher can never be
skipped), 91, 92 and 94 (the join unit's filler operations inside a group),
104 (the frame-first bit of a line-end marker held while the queue is full).
By reading, each changes only how many cycles a line takes, and none changed
a record beat in any of the twelve runs or in five stress images. None is
proved. A test at full load would catch the timing ones, but the same probe
found that lines costing exactly 256 cycles overflow the run queue even
without a mutant (listed as open).

All twelve runs take 7.7 s of simulation together.
