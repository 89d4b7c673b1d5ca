C3: continuous integration on the search registers
==================================================

``.ci/run`` ran in a clean clone of commit 3ac3110 with an empty ``HOME``, at the lowest
priority beside W5's route ECO::

   Step bench ... Step check-floorplan-cases, Step mutants
   8 passed, 0 failed
   CI exit 0 after 943 s

* Bench 16 of 16; coverage 99.873% of lines (1,572 of 1,574) and 99.42% of branches (514 of
  517), the misses in the accumulator's lines 790 to 794; ``make fourstate`` passes.
* ``make check-floorplan``: all passed, with ``starting utilization 46.37% of 2403373 um2
  synthesized (46% within 0.5)`` and ``utilization 50.4% (at most 55%)``. Its damaged cases
  each fail as they must.
* Mutants as in M5: 30 of 30 and 17 of 20 caught, survivors 91, 92 and 94.

The 943 s are within the 20 minutes that CI is held to.
