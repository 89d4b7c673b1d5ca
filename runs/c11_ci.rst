C11: continuous integration with the padded placement and the taller join unit region
====================================================================================

``.ci/run`` ran in a clean clone of commit 3e179c9 with an empty ``HOME``, from 01:02, beside
run W24's global route stage (one to four threads). Its RTL is that of ba1c928; its flow pads
each cell by a site in global placement, holds the join unit in a 700 um region, and pins the
placement stages at four threads::

   Step bench
   PASS  bench        16 of 16 items passed, 26 s
   figures: bench_pixels_per_cycle=16 bench_close_latency_cycles=24
   Step bench-entries
   PASS entries 16: worst close 22 cycles, limit 24, 40 scenes, 27.4 s
   PASS entries 64: worst close 22 cycles, limit 24, 40 scenes, 29.3 s
   Step coverage
   PASS  coverage     3 of 3 items passed, 37 s
   Step fourstate
   PASS fourstate in 1 s
   Step early
   PASS  placement    2 of 2 items passed, 130 s
   Step check-floorplan
   PASS starting utilization 46.45% of 2407099 um2 synthesized (46% within 0.5)
   PASS utilization 50.5% (at most 55%)
   Step mutants
   PASS  mutants      2 of 2 items passed, 225 s
   9 passed, 0 failed

   real    17m34.156s

The mutant check caught 30 of 30, and 20 of 20 in control logic. The floorplan check's four damaged cases each failed as they must (die widened, lockup
latch removed, pin moved, macro turned). Utilization after placement is 50.5%, against 50.3%
in C10 without the padding.
