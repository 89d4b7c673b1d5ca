C8: continuous integration with the early closes of shapes of one run
=====================================================================

``.ci/run`` ran in a clean clone of commit 0dd3f97 with an empty ``HOME``, beside one placement
run of four threads (15 cores, 47 GB), from 23:52. ``make bench-entries`` is a CI step now::

   Step bench
   PASS  bench        16 of 16 items passed, 18 s
   Step bench-entries
   PASS entries 16: worst close 22 cycles, limit 24, 40 scenes, 19.0 s
   PASS entries 64: worst close 22 cycles, limit 24, 40 scenes, 22.3 s
   Step coverage
   PASS  coverage     3 of 3 items passed, 28 s
   Step fourstate
   FOURSTATE PASS: 3085 checks, every control output known
   Step early
   PASS  placement    2 of 2 items passed, 108 s
   Step check-floorplan
   PASS starting utilization 46.45% of 2407099 um2 synthesized (46% within 0.5)
   PASS utilization 50.6% (at most 55%)
   Step mutants
   PASS  mutants      2 of 2 items passed, 202 s
           note: survivor 29 (all): rtl/overlap_matcher.sv:988: bit 0 of '$countones({suffix_reach, slot_reach})' stuck at 0, in the logic of matcher.tail_entries
   9 passed, 0 failed
   exit 0 after 728 s

``lock`` printed N/A, because the clean clone has no lock folder beside it. The damaged
floorplan and scan cases failed as they must. The 728 s are within the 20 minutes that CI is
held to.

The mutant check caught 29 of 30, and 20 of 20 in control logic. Survivor 29 was new with
bdd5324, which counts the full list's rename entries from the runs in reach. Every bench case
of a tail item one entry short had six listed bars, an even count. 5d32fd7 and 1c4efbf add the
same scene with five and seven bars. On a copy of the RTL with bit 0 of the whole count
cleared the dot then closes early and the bench fails, but the drawn mutant clears bit 0 of a
three-bit partial sum inside the count, and it still survives ``make mutants`` at 1c4efbf (29
of 30, 20 of 20). A scan of 112 such scenes with two to eight bars, shifted window positions
and one or two entries short found none that it changes.

The stuck bit lies in the sum over the four kept runs, which counts only kept runs still
unread and in reach when the item goes. 33ff0ce adds tail scenes with nine and eleven bars
ending on the line's last pixel, so that one or three bars are still kept and unread when the
item goes. With nine bars one entry short the design holds the dot to the line end (30
cycles) and the mutant closes it at 20, and ``make mutants`` then catches 30 of 30 and 20 of
20.
