C10: continuous integration with the saturation cases
=====================================================

``.ci/run`` ran in a clean clone of commit c7479c7 with an empty ``HOME``, alone on the
machine, from 22:08. Its RTL is that of ba1c928, and its bench has the new saturation cases
of M9::

   Step bench
   PASS  bench        16 of 16 items passed, 23 s
   figures: bench_pixels_per_cycle=16 bench_close_latency_cycles=24
   Step bench-entries
   PASS entries 16: worst close 22 cycles, limit 24, 40 scenes, 23.4 s
   PASS entries 64: worst close 22 cycles, limit 24, 40 scenes, 26.5 s
   Step coverage
   PASS  coverage     3 of 3 items passed, 30 s
   Step fourstate
   PASS fourstate in 1 s
   Step early
   PASS  placement    2 of 2 items passed, 108 s
   Step check-floorplan
   PASS starting utilization 46.45% of 2407099 um2 synthesized (46% within 0.5)
   PASS utilization 50.3% (at most 55%)
   Step mutants
   PASS  mutants      2 of 2 items passed, 172 s
   9 passed, 0 failed

   real    14m34.247s

The floorplan check's four damaged cases each failed as they must (die widened, lockup
latch removed, pin moved, macro turned). The run took 875 s, longer than C8's 728 s and
within the 20 minutes that CI aims at. Gate-level simulation and the layout beyond global
placement are not part of CI and were not run.
