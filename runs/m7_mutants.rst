M7: cases for the tail item's early start
=========================================

The matcher change of 12099c1 lets the tail item go before the previous line is read to its
end, once the runs left to read belong to the line's last stretch of one fragment ID. After
it, the mutant check on the RTL of 12099c1 left three mutants alive. The check was run on
e59075c, whose RTL and bench are those of 12099c1::

   signoff run signoff/contour_tracer.toml --only mutants -j 4 --out build/signoff/mutants_before

   PASS  mutants      2 of 2 items passed, 227 s
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 9 (all): rtl/line_buffer.sv:80: '!write_xe[11]' inverted, in the logic of runs_by_line.write_null
   survivor 92 (control): rtl/join_unit.sv:698: joiner.group_frag_valid inverted in 'if (d_first) begin', in the logic of joiner.group_frag_valid
   survivor 94 (control): rtl/join_unit.sv:664: 'group_open && group_frag_valid' stuck at 0 in 'end else if (d_valid) begin', in the logic of joiner.issue

Each mutant was copied by hand onto the RTL in a scratch folder, with probes on the matcher's
tail item, the line buffer's stretch start and the join unit's issue stage. Every new check
below was also run on the check's own mutated build, which gave the same figures.

Cause
-----

Mutant 9 turns the line buffer's test for a run without a fragment ID (xs 4095, xe 0) into a
test for xs and xe both at 2048 or more. Every run in the right half of a line then starts a
stretch of its own, so the last stretch is the line's last run alone and the tail item waits
until the previous line is read to its end, as before 12099c1. The bench's comb cases, in
which the dot left of a comb closes alone while the last run continues the comb, lie below
x 1024, where the mutant changes nothing. The mutant's other effect is benign. A run without
an ID joins the stretch of the run before it when its stored ID equals that run's, but the
run after it still starts a new stretch, because the test on the last write is not mutated.
This only matters when such a run is the line's last, and the tail item then goes one read
earlier, which is still right because that run names no shape. A scratch scene with a run
without an ID just left of the shape that holds ID 255 gave the model's records on both.

Mutants 92 and 94 remove the TOUCH that the join unit issues in an empty cycle inside a run's
events (run M6), so the next FOLD waits one cycle and holds the matcher's item behind it. The
M6 cases placed that FOLD just before the tail item, which waited for the last previous run to
be read. Since 12099c1 the tail item goes as soon as a run of the last stretch is in the
window, which in both M6 cases is the FOLD's own shape, so the item and the dot's CLOSE now
go ahead of the FOLD. Both cases give 23 cycles on the RTL and on both mutants.

Cases
-----

Both cases are in ``test=latency`` and written by ``model/make_cases.py``. Only the latency
files change when the cases are generated again.

The comb case is played again with the comb at the right end of a full line, with 60 teeth
(x 3,918 to 4,095) and with 12 (x 4,062 to 4,095). The teeth carry one fragment ID, so the
interface's rule for the last stretch applies wherever the comb lies. The dot's record leaves
at 20 cycles on the RTL, and at 74 and 26 cycles on mutant 9 (6d7625c).

The null-run case of M6 is played again with the two runs right of the null runs as two
shapes, and the last word's run reaches both. One column fewer keeps the count of IDs, so
the three starts still get none. The last stretch is then the second shape's run alone, and
the tail item waits for its read, which comes while the first shape is folded after the empty
cycle. On the RTL the TOUCH fills that cycle, the tail item is taken in the next one and the
dot's CLOSE is issued 12 cycles after the line end. On mutants 92 and 94 the FOLD waits, the
CLOSE is issued at 13 cycles, and the record leaves at 25 instead of 24 (94c2e36). Mutant 92
keeps the TOUCH after the run's first event, so the empty cycle must follow a later item, as
here after the first FOLD. The previous runs that the timed run reaches fit the window, and
none of the interface's reasons for a late close applies.

The failing runs of the check (``build/signoff/mutants/mutants/runs``)::

   9: BENCH FAIL latency: record 0004000040000000000000000000000000000000000001001001003003001003 left 74 cycles after its line end (clk_px cycle 60209, time 752619000)
   92: BENCH FAIL latency: record 0804000040000000000000000000000000000000000001001001002002001002 left 25 cycles after its line end (clk_px cycle 51255, time 640694000)
   94: BENCH FAIL latency: record 0804000040000000000000000000000000000000000001001001002002001002 left 25 cycles after its line end (clk_px cycle 51255, time 640694000)

Results
-------

::

   signoff run signoff/contour_tracer.toml --only mutants -j 4 --out build/signoff/mutants

   6d7625c (comb case):
   PASS  mutants      2 of 2 items passed, 177 s
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 92 (control): rtl/join_unit.sv:698: joiner.group_frag_valid inverted in 'if (d_first) begin', in the logic of joiner.group_frag_valid
   survivor 94 (control): rtl/join_unit.sv:664: 'group_open && group_frag_valid' stuck at 0 in 'end else if (d_valid) begin', in the logic of joiner.issue

   94c2e36 (both cases):
   PASS  mutants      2 of 2 items passed, 117 s
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - M7 (before)
     - e59075c
     - 29 of 30
     - 18 of 20
     - 9, 92, 94
   * - M7 (comb case)
     - 6d7625c
     - 30 of 30
     - 18 of 20
     - 92, 94
   * - M7 (after)
     - 94c2e36
     - 30 of 30
     - 20 of 20
     - none

``make bench`` passes at 94c2e36 (lock 2 of 2, design 14 of 14, bench 16 of 16) with
``bench_pixels_per_cycle=16`` and ``bench_close_latency_cycles=24``, as before. The new cases
add no new worst latency. ``test=latency`` simulates 793 us instead of 736 us and times 99
records instead of 96. ``make coverage`` gives 99.874% of lines (1,586 of 1,588) and 99.437%
of branches (530 of 533), equal to e59075c, and ``make fourstate`` passes with 3,085 checks.
The bench file is unchanged, so the area-limit patch applies as it is. The patched copy
(``make eco-sources ECO_DIR=build/eco_check``) passes ``lock``, ``design`` and ``bench``
(``-D variant=eco -D eco=build/eco_check``), 16 of 16 with a close latency of 24.

Found on the RTL
----------------

A start that gets no ID is written with the free search's empty result, ID 255, which names
a live shape because every ID is in use. The tail item lists the fragments of the window runs
that the line can still reach, and while the line end of a full line waits in the run queue,
that includes a run without an ID. When shape 255 is the one that closes alone, it then waits
for the line end. In scratch scenes built like the null-run case with one run without an ID,
the dot (ID 255) left after 25 cycles with one shape of two runs right of that run, and after
26 with shapes of one and two runs. With one more start after the dot, so that the dot takes
ID 254, the same scenes gave 19 cycles. None of the interface's reasons for a late close
covers these scenes, and ``signoff/pending`` does not list them.

In scratch scenes built like ``full_window_tail`` with a second shape folded after the first,
the record left after 24, 25, 26, 27, 25, 25, 26 and 27 cycles with 6 to 13 teeth, and with a
third shape six teeth gave 25. These miss the limit with seven, ten and eleven teeth, which the
interface does not name, and give 26 or 27 cycles with eight, nine, twelve and thirteen. In
every such scene the teeth and the runs that the last run reaches are more than the window
holds.

Not run
-------

Gate-level simulation, the area-limit revision's mutant check and ``make review-cases`` were
not run. Neither finding above has a case in ``make review-cases``.
