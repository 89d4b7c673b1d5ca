R7: review cases for a run without an ID and for full-window folds
===================================================================

M7 found two close-latency misses of the RTL in scenes that no case played. Both now have a
case in ``make review-cases``, written by ``model/make_review_cases.py``:

* ``null_id_tail`` plays the null-run tail of ``test=latency`` with one or two runs without an
  ID and shapes of one to four runs right of them. The line above holds 255 shapes, so the dot
  that closes alone takes ID 255. One scene repeats the worst one with an extra start that
  leaves the dot ID 254.
* ``full_window_folds`` plays the full-window tail with 6 to 13 and 60 to 63 untouched teeth,
  and a last run that folds one, two or three shapes right of them.

The bench stops at the first late close, so each scene is its own file pair, in
``tests/cases/null_id_tail/`` and ``tests/cases/full_window_folds/``, and
``scripts/review_cases.py`` plays them in turn. A case of several scenes prints its worst
close and each scene's figure. A scene within the limit is given as "within 24", because the
bench prints a latency only for a late close or in ``test=latency``. Running the generator
again changes no other case file, and its output was the same byte for byte on a second run.

Cause
-----

A start that finds no free ID is written to the line buffer with the free search's empty
result, 255. With every ID in use, 255 also names a live shape. While the line end of a
full-width line waits in the run queue, the tail item names every window run that starts in
the last word, and a run without an ID is stored with x start 4095. When the shape with ID 255 is the
one closing alone, it is then named and closes at the line end. With the same scene and the
dot at ID 254, the record leaves within 24 cycles.

In the full-window scenes the matcher holds the untouched teeth in its window and passes them
four a cycle when the last word's run arrives. Each further shape that the run folds adds one
cycle at every count of teeth, so one fold gives 25 or 26 cycles, two give up to 27 and three
up to 28. The late counts repeat every four teeth.

Results
-------

``make review-cases`` at 6dde185 (RTL of 12099c1), from an empty ``build/review_cases``::

   MISS n1_split_teeth: split line 377 cycles against 256 by the count, 15 of the stretch's 24 lines flagged overflow
   MISS n3c_held_rename: close latency 29 cycles, limit 24
   MISS full_window_tail: close latency 26 cycles, limit 24
   PASS tail_right_of_runs: every timed close within 24 cycles
   MISS tail_comb: close latency 75 cycles, limit 24
   MISS null_id_tail: close latency 27 cycles at worst, limit 24; nulls 1, shapes 1+1: 25; nulls 1, shapes 2: 25; nulls 1, shapes 1+2: 26; nulls 1, shapes 3: 26; nulls 1, shapes 1+3: 27; nulls 1, shapes 4: 27; nulls 2, shapes 2: 25; nulls 2, shapes 3: 26; nulls 1, shapes 4, dot ID 254: within 24
   MISS full_window_folds: close latency 28 cycles at worst, limit 24; teeth 6, folds 1: within 24; teeth 7, folds 1: within 24; teeth 8, folds 1: 25; teeth 9, folds 1: 26; teeth 10, folds 1: within 24; teeth 11, folds 1: within 24; teeth 12, folds 1: 25; teeth 13, folds 1: 26; teeth 60, folds 1: 25; teeth 61, folds 1: 26; teeth 62, folds 1: within 24; teeth 63, folds 1: within 24; teeth 6, folds 2: within 24; teeth 7, folds 2: 25; teeth 8, folds 2: 26; teeth 9, folds 2: 27; teeth 10, folds 2: 25; teeth 11, folds 2: 25; teeth 12, folds 2: 26; teeth 13, folds 2: 27; teeth 60, folds 2: 26; teeth 61, folds 2: 27; teeth 62, folds 2: within 24; teeth 63, folds 2: 25; teeth 6, folds 3: 25; teeth 7, folds 3: 26; teeth 8, folds 3: 27; teeth 9, folds 3: 28; teeth 10, folds 3: 26; teeth 11, folds 3: 26; teeth 12, folds 3: 27; teeth 13, folds 3: 28; teeth 60, folds 3: 27; teeth 61, folds 3: 28; teeth 62, folds 3: 25; teeth 63, folds 3: 26
   1 of 7 cases pass

The whole target took 13 s with the Verilator build. ``REVIEW_CASES=latency`` still passes at
24 cycles. With one scene's stimulus file moved away the case fails as it must::

   FAIL full_window_folds: teeth 9, folds 3: missing tests/cases/full_window_folds/teeth_9_folds_3_stim.hex

.. list-table::
   :header-rows: 1

   * - Scenes
     - Before (M7 and the pending list)
     - R7 (``make review-cases``)
   * - one run without an ID, dot at ID 255
     - 25 and 26
     - 25 to 27, worst with a shape of four runs or shapes of one and three
   * - two runs without an ID, dot at ID 255
     - not listed
     - 25 and 26
   * - the worst scene, dot at ID 254
     - 19
     - within 24
   * - one fold
     - 25 and 26 with 8, 9, 12 and 13 teeth, 24 or less with 5 to 7, 10, 11 and 14
     - the same for 6 to 13, and 25 and 26 with 60 and 61
   * - two folds
     - 24 to 27 with 6 to 13 teeth
     - 25 to 27 with 7 to 13, 60, 61 and 63
   * - three folds
     - 25 with six teeth
     - 25 to 28 with every count played (6 to 13, 60 to 63)

Outside ``make review-cases`` the same bench build played the full-window scene with 1 to 68
teeth and each number of folds, and the null-run scene in 26 arrangements of one to four runs
without an ID and the shapes right of them, each with the dot at ID 255 and at ID 254. The
late counts follow the same four-tooth pattern from 6 teeth up to 65 with three folds, 66
with two and 68 with one. One tooth more overflows the run queue, and the bench stops on a
record flagged overflow. Of the 26 null-run arrangements, the eight in ``null_id_tail`` are late, and none is
late with the dot at ID 254. These scenes are not kept.

Not run
-------

The RTL and the bench are unchanged, so ``make bench``, coverage, mutants and gate-level
simulation were not run again. No mend was tried for either miss. Scenes within the limit
were not timed to the cycle.
