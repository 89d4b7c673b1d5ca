M9: saturation on the wrong bit of the area and open-ends sums
==============================================================

A one-line fault in the accumulator's area saturation passed every run of the bench at
be26158. It saturates the area when bit 16 of the sum is set instead of bit 17::

   rtl/accumulator.sv, area saturation
   good:  result[AREA +: 17] = area_total[17] ? 17'h1ffff : area_total[16:0];
   fault: result[AREA +: 17] = area_total[16] ? 17'h1ffff : area_total[16:0];

The fault changes the record only for an area from 65,536 to 131,071. No record of the base
bench had one. The largest unsaturated area in ``test=saturation`` was 16,384 and its shape
of 33 full lines saturates (131,071 either way). The other runs stay below 65,536. The
area-limit cases reach 65,576, but they play only in the revision's bench. None of the mutant check's
51 drawn mutants (one of them replaced as proved equivalent) is on this line, so its bars
passed.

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

   * - Check
     - Result, at 752cdc0 and again at 53f5019 with the open-ends case below
   * - ``make bench``
     - lock, design 14 of 14, bench 16 of 16, ``bench_pixels_per_cycle=16``,
       ``bench_close_latency_cycles=24``
   * - ``make eco-bench``
     - lock, design 14 of 14, bench 16 of 16, same figures
   * - ``make coverage``
     - lines 99.886% (1,755 of 1,757), branches 99.502% (599 of 602), as before
   * - ``make mutants MUTANT_CORES=8``
     - 30 of 30 caught (1 other proved equivalent), control 20 of 20, 151 s and 146 s

Probe of the neighbouring saturations
-------------------------------------

The same fault was tried by hand on the four other saturating sums beside it, each with
all twelve runs of the bench and the area case in place:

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
     - survived every run, now caught by ``saturation``

The last one changes the record only when a fold on the fragment's newest line brings it to
exactly 256 runs on that line. The fold adds the two fragments' runs on the line, so the sum
is at most 256 and bit 8 is set only at 256, where the fault gives 511. Bit 9 can never be
set, which is why coverage lists that saturating branch as not reached.

A second case in ``test=saturation`` now shows it. A U (full line 0, arms x 0 to 1,599 and
4,082 to 4,095 on lines 1 and 2) stands around a bar (x 1,602 to 4,075 on line 2). Line 3
has 100 one-pixel runs under the left arm, 155 under the bar and a last run from x 4,074 to
4,090 that reaches the bar first and then folds the U into it, so the record closes with 256
open ends. The runs are spread one a word. A first version packed eight runs into each word,
and the RTL then overflowed the 64-entry run queue, flagged the line and dropped 100 runs,
which the model does not predict (the interface leaves which runs a full queue drops to the
pipeline's timing). With the fault copied in::

   open ends fault, new case files:  BENCH FAIL saturation: unexpected record 37fe01ffc0000000000000000000000000000000002756003000fff000002642 (clk_px cycle 82292, time 1028656000)

The record is the U and the bar with 511 open ends instead of 256. The area fault gives the same
failing line as above with these case files.

Not run
-------

Gate-level simulation, the four-state check, ``make review-cases``, ``make bench-entries``,
the cycle-trace comparison and the revision's mutant check were not run for this change.
