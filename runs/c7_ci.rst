C7: continuous integration with the tail item's repairs
=======================================================

``.ci/run`` ran in a clean clone of commit ccef0b0 with an empty ``HOME``, with no other run on
the machine (15 cores, 47 GB), from 18:20::

   Step bench
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 20 s
   Step coverage
   PASS  coverage     3 of 3 items passed, 22 s
   Step fourstate
   FOURSTATE PASS: 3085 checks, every control output known
   Step early
   PASS  exceptions   3 of 3 items passed, 57 s
   PASS  constrained  19 of 19 items passed, 57 s
   PASS  sdc          23 of 23 items passed, 58 s
   PASS  placement    2 of 2 items passed, 105 s
   Step check-floorplan
   PASS starting utilization 46.48% of 2408938 um2 synthesized (46% within 0.5)
   PASS utilization 50.7% (at most 55%)
   Step mutants
   PASS  mutants      2 of 2 items passed, 144 s
   8 passed, 0 failed
   exit 0 after 702 s

The mutant check caught 30 of 30, and 20 of 20 in control logic, with M8's cases. The
starting utilization lies 0.02 points inside the floorplan check's bound. The damaged
floorplan and scan cases failed as they must. The 702 s are within the 20 minutes that CI is
held to.
