C5: continuous integration after the crossing repairs
=====================================================

``.ci/run`` ran in a clean clone of commit 930729a with an empty ``HOME``, at the lowest
priority beside the area-limit revision's sign-off lane of W18 (15 cores, AMD EPYC at
2.45 GHz, 47 GB)::

   Step bench
   PASS  bench        16 of 16 items passed, 16 s
   figures: bench_pixels_per_cycle=16 bench_close_latency_cycles=24
   Step coverage
   PASS  coverage     3 of 3 items passed, 25 s
   Step fourstate
   PASS fourstate in 1 s
   Step early
   PASS  constrained  19 of 19 items passed, 51 s
   PASS  exceptions   3 of 3 items passed, 51 s
   PASS  sdc          23 of 23 items passed, 52 s
   PASS  placement    2 of 2 items passed, 95 s
   Step check-floorplan
   PASS starting utilization 46.50% of 2409683 um2 synthesized (46% within 0.5)
   PASS utilization 50.5% (at most 55%)
   Step mutants
   PASS  mutants      2 of 2 items passed, 124 s
   8 passed, 0 failed
   exit 0 after 769 s

The mutant check caught every mutant (100%, and 100% in control logic), with the
``test=reset_px`` reads of 1fa2c2f. The 769 s are within the 20 minutes that CI is held to.
