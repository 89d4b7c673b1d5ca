M9: area saturation on the wrong bit
====================================

A one-line fault in the accumulator's area saturation passed every run of the bench at
be26158. It saturates the area when bit 16 of the sum is set instead of bit 17::

   rtl/accumulator.sv, area saturation
   good:  result[AREA +: 17] = area_total[17] ? 17'h1ffff : area_total[16:0];
   fault: result[AREA +: 17] = area_total[16] ? 17'h1ffff : area_total[16:0];

The fault changes the record only for an area from 65,536 to 131,071. No record of the base
bench had one. The largest unsaturated area in ``test=saturation`` was 16,384 and its shape
of 33 full lines saturates (131,071 either way). The other runs stay below 65,536. The
area-limit cases reach 65,576, but they play only in the revision's bench. The mutant check's
draw of 50 does not contain this line, so its bars passed.

Case
----

``test=saturation`` now sends, before the 33 saturating lines, 16 full lines (one shape of
area 65,536, the sum's bit 16 alone) and a frame of two arms, x 0 to 2,046 and x 2,048 to
4,095 on 20 lines, that a full line folds into one shape of 85,996. Each arm stays under
65,536, so the second shape crosses bit 16 only in the fold. The case is written by
``model/make_cases.py`` and adds about 9,500 cycles to the run.

The fault was copied by hand onto a scratch copy of the RTL and built with the bench
command that ``signoff`` wrote (``build/signoff/bench/bench/build.log.cmd``)::

   new case files:  BENCH FAIL saturation: unexpected record 100400ffc000000000000000000000000000000001ffff00f000fff000000000 (clk_px cycle 75887, time 948594000)
   old case files:  BENCH PASS

The unexpected record is the 16-line shape (x 0 to 4,095, y 0 to 15) with area 1ffff.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check, at 752cdc0
     - Result
   * - ``make bench``
     - lock, design 14 of 14, bench 16 of 16, ``bench_pixels_per_cycle=16``,
       ``bench_close_latency_cycles=24``
   * - ``make eco-bench``
     - lock, design 14 of 14, bench 16 of 16, same figures
   * - ``make coverage``
     - lines 99.886% (1,755 of 1,757), branches 99.502% (599 of 602), as before
   * - ``make mutants MUTANT_CORES=8``
     - 30 of 30 caught (1 other proved equivalent), control 20 of 20, 151 s

Probe of the neighbouring saturations
-------------------------------------

The same fault was tried by hand on the three other saturating sums beside it, each with
all twelve runs of the bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - steps, even: ``even_total[10]`` read as ``even_total[9]``
     - caught by ``workload``, ``latency``, ``linebuffer`` and ``saturation``
   * - steps, odd: ``odd_total > 11'd1023`` read as ``> 11'd511``
     - caught by ``workload``, ``overflow`` and ``reset_px``
   * - open ends after an added run: ``open_ends_step[9]`` read as ``[8]``
     - caught by ``latency``, ``overflow`` and ``reset_px``
   * - open ends after a fold on the same line: ``open_ends_total[9]`` read as ``[8]``
     - **survives** every run

The last one is a weakness of the bench and is listed in the README. A fold on the
fragment's newest line adds the two fragments' runs on that line, so the sum is at most 256
and bit 8 is set only at exactly 256, where the fault gives 511. By reasoning, the case that
shows it is a U whose arms stand left and right of a bar, with k runs under the left arm, m
under the bar, and a last run from the bar to the right arm that folds the U into the bar's
fragment, where k + m + 1 = 256. That case was neither written nor simulated. Bit 9 of the
same sum can never be set, which is why coverage lists its saturating branch as not reached.

Not run
-------

Gate-level simulation, the four-state check, ``make review-cases``, ``make bench-entries``,
the cycle-trace comparison and the revision's mutant check were not run for this change.
