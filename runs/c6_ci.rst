C6: continuous integration with the tail item's mends
=====================================================

``.ci/run`` ran in a clean clone of commit e59075c with an empty ``HOME``, beside the start
of run W20 (15 cores, 47 GB), from 06:16::

   Step bench
   PASS  bench        16 of 16 items passed, 16 s
   figures: bench_pixels_per_cycle=16 bench_close_latency_cycles=24
   Step coverage
   PASS  coverage     3 of 3 items passed, 19 s
   Step fourstate
   FOURSTATE PASS: 3085 checks, every control output known
   Step early
   PASS  constrained  19 of 19 items passed, 44 s
   PASS  exceptions   3 of 3 items passed, 44 s
   PASS  sdc          23 of 23 items passed, 45 s
   PASS  placement    2 of 2 items passed, 92 s
   Step check-floorplan
   PASS starting utilization 46.00% of 2383809 um2 synthesized (46% within 0.5)
   PASS utilization 50.0% (at most 55%)
   Step mutants
   PASS  mutants      2 of 2 items passed, 183 s
   8 passed, 0 failed
   exit 0 after 629 s

The mutant check passed its bounds but left three mutants alive (29 of 30, and 18 of 20 in
control logic): survivor 9 in the line buffer's test for a run without a fragment ID, and
survivors 92 and 94 in the join unit's TOUCH. Run M7 gives the cases that catch them.
The 629 s are within the 20 minutes that CI is held to.
