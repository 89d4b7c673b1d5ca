M6: cases for the join unit's filler operations
================================================

Runs W9 to W12 left three control mutants alive on the RTL of 5a8f3d8, all in the join unit.
The check was run again at 635527b, whose RTL and bench are those of W12::

   signoff run signoff/contour_tracer.toml --only mutants -j 3 --out build/signoff/mutants_before

   PASS  mutants      2 of 2 items passed, 353 s
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivor 91 (control): rtl/join_unit.sv:572: joiner.d_first inverted
   survivor 92 (control): rtl/join_unit.sv:718: joiner.group_frag_valid inverted in 'if (d_first) begin', in the logic of joiner.group_frag_valid
   survivor 94 (control): rtl/join_unit.sv:674: 'group_open && group_frag_valid' stuck at 0 in 'end else if (d_valid) begin', in the logic of joiner.issue

Cause
-----

All three remove the TOUCH of the survivor that the join unit issues in a cycle without an item
inside a run's events. Mutant 94 removes it outright, 91 keeps the group from opening at the
run's first event, and 92 inverts the group's valid bit at every later item of the run. A FOLD
must follow an operation on its survivor, so without the TOUCH it waits one cycle. Such an
empty cycle only comes when the matcher waits for a read of the previous line, where the
interface leaves the line's cost free, so M3 and M4 looked for a throughput or overflow
difference and found none.

The close latency is counted in port cycles, and the tail item waits until the previous line
has been read to its end. When the FOLD's extra cycle falls just before the tail item, the item
and every early close behind it leave one cycle later. The mutants were copied by hand onto
the RTL in a scratch folder, with probes on the join unit's issue stage, to find the stimuli.

Cases
-----

Both cases are in ``test=latency`` and written by ``model/make_cases.py``.

In the first, six teeth of a comb lie between the last two runs of the line below a lone dot.
The matcher reads them into its window while it waits for the line's runs, the last word's
run passes them in two cycles and its second shape is read only after its first event. The
dot's record leaves at 24 cycles on the RTL and at 25 on mutants 91 and 94. Mutant 92 was
still alive after it, because its inverted bit is still set at the run's first event. The
first hand copy of 92 inverted the loaded value instead and failed like 94, which hid this.

Mutant 92 differs only where the empty cycle follows a later item of the run. Within a run's
events the reads keep pace with the events, so such an empty cycle was followed by the next run
in every scratch scene (about 4,500 random images and 9,000 scenes around the last word),
never by a FOLD. A previous run that got no fragment ID is passed inside a run's events,
though, and an enumeration of such layouts gave the second case: the line above the timed line
uses up the 256 IDs, so three starts between the second and third runs that the last word's
run touches get none. The run folds its second shape, passes the three runs in a cycle
without an event and folds the third. The record leaves at 24 cycles on the RTL and at 25 on
mutant 92. The lines are sent with gaps, so that every queue is empty at each line start.
Without them the RTL itself gives 26.

The failing runs of the check (``build/signoff/mutants/mutants/runs``)::

   91: BENCH FAIL latency: record 0004000040000000000000000000000000000000000001001001002002001002 left 25 cycles after its line end (clk_px cycle 47623, time 595294000)
   92: BENCH FAIL latency: record 0804000040000000000000000000000000000000000001001001002002001002 left 25 cycles after its line end (clk_px cycle 49026, time 612831000)
   94: BENCH FAIL latency: record 0004000040000000000000000000000000000000000001001001002002001002 left 25 cycles after its line end (clk_px cycle 47623, time 595294000)

Results
-------

::

   signoff run signoff/contour_tracer.toml --only mutants -j 4 --out build/signoff/mutants

   5841a0e (first case):
   PASS  mutants      2 of 2 items passed, 262 s
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 92 (control): rtl/join_unit.sv:718: joiner.group_frag_valid inverted in 'if (d_first) begin', in the logic of joiner.group_frag_valid

   24b0996 (both cases):
   PASS  mutants      2 of 2 items passed, 238 s
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - M5
     - b287b4a
     - 30 of 30
     - 17 of 20
     - 91, 92, 94
   * - M6 (before)
     - 635527b
     - 30 of 30
     - 17 of 20
     - 91, 92, 94
   * - M6 (first case)
     - 5841a0e
     - 30 of 30
     - 19 of 20
     - 92
   * - M6 (after)
     - 24b0996
     - 30 of 30
     - 20 of 20
     - none

``signoff run signoff/contour_tracer.toml --only lock,design,bench -j 4 --out
build/signoff/bench`` passes at 24b0996 (lock 2 of 2, design 14 of 14, bench 16 of 16) with
``bench_pixels_per_cycle=16`` and ``bench_close_latency_cycles=24``, which was 23 before. The
largest latency now comes from the two new cases. ``test=latency`` simulates 689 us instead
of 653 us, about 2,900 cycles more. The bench's total simulation time read 13.36 s before and
13.30 s after, because the other runs vary by more than that on the loaded machine. The
area-limit revision's bench (``-D variant=eco``, bench only) also passes, at 24 cycles.

Found on the RTL
----------------

The first case misses the limit with more teeth. In scratch runs of the same generator with 6
to 14 teeth, the dot's record left after 24, 25, 26, 27, 25, 25, 26, 27 and 24 cycles, so
seven to thirteen untouched previous runs in the window miss it. The case
``full_window_tail`` in ``make review-cases`` plays nine, eight and seven teeth::

   MISS full_window_tail: close latency 27 cycles, limit 24

The interface states it as an exception and ``signoff/pending`` lists it. Scratch scenes with
many events in the last two words often took longer than 24 cycles too, but there the run
queue still held runs when the last word arrived, which the rule excludes, so they are not
counted.

Not run
-------

Gate-level simulation and the area-limit revision's mutant check were not run. Coverage was
run afterwards at f19fb9f, which holds both cases::

   signoff run signoff/contour_tracer.toml --only coverage -j 3 --out build/signoff/coverage_m6

   PASS  coverage     3 of 3 items passed, 49 s
   lines 99.874 % (at least 90), 1587 of 1589 covered
   branches 99.424 % (at least 90), 518 of 521 covered

The figures equal W12's, so the new cases reach no line or branch that the bench missed.
``make review-cases`` was run for ``full_window_tail`` alone. No mutant was proved
equivalent or not by hand, and M4's survivor 30 is still not drawn.
