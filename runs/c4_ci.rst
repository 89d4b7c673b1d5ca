C4: continuous integration on the machine of W17
================================================

``.ci/run`` ran in a clean clone of commit 74d54ec with an empty ``HOME``, beside the
placement and clock tree stages of W17 (load about 5 on 15 cores, AMD EPYC at 2.45 GHz,
47 GB)::

   Step bench
   PASS  bench        16 of 16 items passed, 11 s
   figures: bench_pixels_per_cycle=16 bench_close_latency_cycles=24
   Step coverage
   PASS  coverage     3 of 3 items passed, 15 s
   Step fourstate
   PASS fourstate in 1 s
   Step early
   PASS  constrained  19 of 19 items passed, 38 s
   PASS  exceptions   3 of 3 items passed, 38 s
   PASS  sdc          23 of 23 items passed, 38 s
   PASS  placement    2 of 2 items passed, 82 s
   Step check-floorplan
   PASS starting utilization 46.46% of 2408011 um2 synthesized (46% within 0.5)
   PASS utilization 50.5% (at most 55%)
   Step mutants
   PASS  mutants      2 of 2 items passed, 84 s
   8 passed, 0 failed
   exit 0 after 600 s

* Coverage 99.874% of lines (1,587 of 1,589) and 99.424% of branches (518 of 521). The
  misses are the accumulator's lines 790 to 794, as in C3.
* Mutants: 30 of 30 caught, and 20 of 20 in control logic.
* ``make check-floorplan-cases`` printed the expected ``FAIL`` line for each damaged
  floorplan (outline, pin edges, scan chain, macro placement, channels and keep-out).

The 600 s are within the 20 minutes that CI is held to. C2's 1,469 s were measured at the
lowest priority under a load of about 14, on a slower machine.
