M3: a case for the matcher's skip groups
========================================

Run M2 left five mutants alive on the RTL of c170700: 30 (one skip group of
the matcher can never be skipped), 91, 92 and 94 (the join unit's filler
operations inside a group) and 104 (the frame-first bit of a line-end marker
held while the run queue is full). The bench already has its twelve runs, so
the new case is added to ``test=latency``, whose rule it checks.

The case sends 64 frames of 34-word lines. Each frame has a bar, then under
it 4, 8, up to 256 one-pixel runs at every second pixel that end one word
before the last, sent in chunks with gaps so that the run queue never fills,
then a line whose only run is its last pixel. The bar's shape closes alone,
so its record must leave within 24 cycles of that line's last word. Every
fourth run count is taken, so that each group of the matcher's skip index
ends at the bar's last run once.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - M2 (before)
     - 29 of 30
     - 16 of 20
     - 30, 91, 92, 94, 104
   * - M3 (after)
     - 30 of 30
     - 16 of 20
     - 91, 92, 94, 104

Mutant 30 now fails with ``BENCH FAIL latency: record ... left 25 cycles
after its line end`` at 244 runs. The RTL passes with every timed record at
21 cycles or less, so ``FIGURE close_latency_cycles`` stays 21. The bench's
RTL simulation time went from 6.09 to 6.15 s (``--only lock,design,bench``
passes before and after).

Still surviving
---------------

Mutants 91, 92 and 94 delay a FOLD that directly follows an empty cycle in
its group by one cycle. That happens only after the matcher has passed two or
three previous runs in one cycle from a full four-run window, so the matcher
had spare cycles just before. It occurs in none of the twelve runs. Scratch
stimuli that put such a FOLD on every second line either left the matcher
enough idle cycles for the mutants to pass, or overflowed the run queue on
the RTL as well. No load was found that the RTL sustains and a mutant does
not. This was a search, not a proof.

Mutant 104 can only act on a marker that reached a full queue, so every run
of that line was dropped, and the marker already carries the overflow flag.
The frame-first bit on such a line changes only its y and the previous line,
which the next line resets. A scratch stimulus that holds the matcher with
200 hole merges while 65 empty one-word lines follow gave output identical
cycle for cycle, counters included, on the RTL and on the mutant. This is an
argument from reading and one stimulus, not a proof.

Found on the RTL
----------------

Two probes on scratch copies of the bench found misses of the RTL itself.
They are listed as open and are not in the bench.

- A shape that closes alone leaves 25, 26 and 27 cycles after the last word
  of the line below when that word holds one run that touches 5, 6 or 7 other
  shapes (21 to 24 cycles for 1 to 4). The latency budget in the interface
  specification counts one event for the last run, and its rule does not
  exclude merges there.
- With 66 empty one-word lines back to back during a long matcher stall, two
  owed line-end markers merge. ``LINES`` then reads one short and the next
  line's y is one too small, which fails the box of flagged records. The
  interface specification drops only runs on overflow. With 65 lines the
  result is correct.
