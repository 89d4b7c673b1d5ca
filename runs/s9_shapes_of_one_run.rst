S9: early closes of shapes of one run
=====================================

After S8 the tail item still went only once the fragment of every previous run that the
line's remaining runs could touch was known: the previous line read to its end, every unread
run one of the kept runs, or the unread runs one stretch of one stored ID. Beside one run that
folds d shapes of one pixel, the window of eight refills one read a cycle as the folds free
its slots, so a shape that closed alone left about d + 8 cycles after the last word. With 64
rename entries that was 25 to 72 cycles for 17 to 64 shapes, and 57 and 67 cycles beside 10
and 12 nested combs (``make bench-entries`` on 61a2a99). These commits mend it in the RTL,
which both revisions share:

* 33619df: the matcher keeps a window run that passes untouched when its shape can have no
  other run on the previous line, and sends it in an item that closes only listed shapes.
  The line buffer keeps four runs a half instead of six (twelve list entries).
* 582db5a: a shape has no other run when its run took a new ID or its stored ID is not
  marked. The join unit marks, on each line, the IDs of fragments that join a second run
  there, and the line buffer keeps each half's marks as a 32-bit map of the IDs' low five
  bits. A first version stored a run that took a new ID in a code of its own in the macro
  word, and its decode on the half-cycle read into the window was the worst path of the
  placement trial G9 (-0.64 ns at ss after placement repair), so it was dropped.
* 2738fd9, b85dec9: a kept run or window run between the current run's reach and the next
  run's start is touched by no remaining run. The item that closes only listed shapes takes
  such a kept run, and the full list leaves such runs off, with one more full list when the
  first went before both runs were loaded.
* 93648b6, 6b06602: the runs that left the window are looked at one cycle late, off the
  decision path, and one passed shape is kept (every shape kept this way closes, so a shape
  that closes alone is the one kept).

Results at b85dec9
------------------

``make bench`` passes 16 of 16 in both revisions (``make eco-bench`` for the area-limit
copy), worst close 24 cycles. ``make bench-entries`` passes at 16 and at 64 rename entries in
both revisions, 40 scenes each, worst close 22 cycles:

.. list-table::
   :header-rows: 1

   * - Scene (64 rename entries)
     - 61a2a99
     - b85dec9
   * - dot at x 3 or x 0 beside one run that folds 17, 25, 40, 51, 64 shapes
     - 25, 33, 48, 59, 72
     - 20 each
   * - dot two lines tall or three pixels wide at x 3, 17 to 64 shapes
     - 25 to 72
     - 20
   * - dot two lines tall right of the run, 17 to 64 shapes
     - 26 to 73
     - 20
   * - dot beside 10 and 12 nested combs
     - 57, 67
     - 20, 20
   * - dot between the last word's two runs, 28 shapes left and 1 to 3 right
     - 51 to 53
     - 22

With 16 rename entries the dot beside 17 folded shapes leaves at 22 cycles, and scenes that
need more entries than 16 are checked as closes at the line end, as the interface allows.

``make review-cases`` at b85dec9::

   MISS n1_split_teeth: split line 360 cycles against 256 by the count, 15 of the stretch's 24 lines flagged overflow
   MISS n3c_held_rename: close latency 29 cycles, limit 24
   PASS wide_tail: close latency 20 cycles at worst, limit 24; ...; pairs 12, runs back to back: 42 (runs queued, not judged)
   MISS gap_dot_many_right: close latency 28 cycles at worst, limit 24; ...; dot at x 65, 24 shapes left and 3 right: 24
   PASS gap_dot_few_shapes: close latency 22 cycles at worst, limit 24; ...

``wide_tail`` now judges only its scenes with empty queues, which the bound covers. Its
scenes whose runs are still queued when the last word arrives are reported (19 to 42 cycles).
``gap_dot_few_shapes`` gave 24 to 32 cycles before b85dec9. ``gap_dot_many_right`` stays a
miss, listed in ``signoff/pending``: the dot is neither in the window nor among the four kept
runs when the item goes.

Other checks on b85dec9, run in the working tree:

* coverage: lines 99.886%, branches 99.50% (``make coverage``);
* mutants: 29 of 30, control 20 of 20 (``make mutants``). Survivor 5,
  ``runs_by_line.last_null`` stuck at 0, lets a run without an ID (stored with fragment 255)
  join a stretch of ID 255. f58cafa adds a ``test=latency`` scene in which the tail item then
  goes without listing ID 255 and closes that shape before its fold, a wrong record. The
  check then catches 30 of 30 and 20 of 20 (218 s). The scene depends on the window's eight
  slots ending exactly on the run without an ID and on four kept runs;
* after bdd5324 changed the list count, mutant 29 (bit 0 of the kept runs' part of the count)
  survived CI C8; 33ff0ce's scenes with nine and eleven bars catch it, 30 of 30 again;
* four-state: 3,085 checks, every control output known (``make fourstate``);
* scratch random traffic from the generator of ``test=events``, 30 blocks of four seeds at
  16 and 30 at 64 rename entries on the RTL of b85dec9 (the cases were not committed): every
  record right;
* cycle-trace comparison on the sustained workload: equal to 9ec58c2 beat for beat (13,268
  beats). Against release 1.0 (74d54ec) the records are the same and the last 170 leave 3
  cycles earlier; the difference first appears at 5a13612, where the tail item goes once
  every unread previous run is a kept run, and not at 8962eb3 before it.
* ``make eco-trace``: the area-limit copy with the limit off matches the base beat for beat,
  and with it on 3 of 3,317 records differ only in the oversize flag and the second-order
  moments.

Area
----

The flow's synthesis, summed as ``make check-floorplan`` does, against the bound of 46.5% of
the core (2,409,833 um2):

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized (um2)
     - Share of the core
   * - 61a2a99
     - 2,408,938
     - 46.48%
   * - start code, six kept runs (not committed)
     - 2,413,346
     - 46.57%
   * - start code and last-mark index, six kept runs (not committed)
     - 2,417,850
     - 46.66%
   * - 33619df, four kept runs
     - 2,406,712
     - 46.44%
   * - 582db5a, marks map, two passed shapes
     - 2,409,841
     - 46.50% (over the bound by 8 um2)
   * - 6b06602, one passed shape
     - 2,408,769
     - 46.48%
   * - b85dec9
     - 2,408,515
     - 46.47%
   * - bdd5324 (synthesis of C8)
     - 2,407,099
     - 46.45%

Not run
-------

No layout of b85dec9 was built; the placement trials of its parents are in G9. Gate-level
simulation was not run.
