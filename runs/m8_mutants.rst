M8: cases for the survivors at 9ec58c2
======================================

The mutant check on the RTL of 9ec58c2 passed its bars but left six mutants alive. It was
run again on this branch's first commit, 794f65a, whose RTL is that of 9ec58c2::

   make mutants MUTANT_CORES=4

   PASS  mutants      2 of 2 items passed, 351 s
   note: survivor 2 (all): rtl/join_unit.sv:325: joiner.listed[196] stuck at 0 in '!listed[i]', in the logic of joiner.tail_open
   note: survivor 9 (all): rtl/line_buffer.sv:147: runs_by_line.suffix_start[2] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 2 of 6)
   note: survivor 23 (all): rtl/overlap_matcher.sv:347: bit 140 of 'group_end[!cur_half]' stuck at 1 in '{1'b0, group_end[!cur_half][g], 1'b1} < search_limit', in the logic of matcher.skippable (Yosys's $lt, pin A, bit 9 of 12)
   note: survivor 26 (all): rtl/overlap_matcher.sv:559: matcher.prev_count[5] stuck at 0 in 'prev_count - 9'($countones(tail_beyond))', in the logic of matcher.reach_first (Yosys's $sub, pin A, bit 5 of 9)
   note: survivor 92 (control): rtl/join_unit.sv:707: joiner.group_frag_valid inverted in 'if (d_first) begin', in the logic of joiner.group_frag_valid
   note: survivor 94 (control): rtl/join_unit.sv:673: 'group_open && group_frag_valid' stuck at 0 in 'end else if (d_valid) begin', in the logic of joiner.issue

That is 26 of 30 and 18 of 20 in control logic. Each mutant was copied by hand onto the RTL
in a scratch folder, with probes on the matcher's decision and the join unit's items and
operations, and every new scene was also played on the check's own mutated build.

Cause and cases
---------------

Mutant 2 closes ID 196 at a tail item that lists it. The bench's tail items had never listed
that ID with its shape still to be continued. In ``test=events`` 196 shapes of one pixel now
keep IDs 0 to 195 open right after reset, a shape at x 3,204 takes ID 196, and the line below
continues them all, the last one in its last word. The mutant closes the shape ahead of that
event and sends its first line as a record of its own.

Mutant 9 marks the third newest kept run of the line buffer as a run that took a new ID. An
item that closes only listed shapes then also closes that run's shape, although the shape
can still be reached through another run. In ``test=events`` an arch stands right of a comb of
four teeth with ten dots between its legs and two dots right of it. The line below is one run
from x 0 to 18, so the arch's right leg is a kept run right of the reach, and the item goes
ahead of the run's later events. The mutant sends the arch alone (area 27, x 10 to 32) before
the run folds it.

Mutant 26 counts the previous runs still in reach without bit 5 of the previous line's run
count, so with 32 to 63 previous runs an item that closes only listed shapes can go while the
rest of the line needs more rename entries than are free. In ``test=overflow`` one run below
38 shapes of one pixel merges seventeen of them, and the last merge finds no rename entry. The
six shapes among the kept runs must close at the line end with ``flag_overflow``. The mutant
closes them before the overflow, without the flag.

Mutant 23 takes the end of the skip index's group 51 (previous runs 204 to 207) as 512 pixels
further right when its bit 9 is 0, so the search stops there and the matcher reads the four
runs instead of passing them. The cost is four cycles, and it shows only when the bound
passes that group just before the last word. In ``test=latency`` a dot at x 2 stands beside a
comb of 208 teeth from x 16 to 430, and the line below continues the comb and, 26 empty words
later, merges 14 shapes of one pixel from x 526 with its one run. The dot's record leaves at
22 cycles on the RTL and at 26 on the mutant.

Mutants 92 and 94 remove the TOUCH of the survivor in an empty cycle inside a run's events, so
the next FOLD waits a cycle. The tail item now goes ahead of the M6 and M7 cases' folds, so
they no longer saw it. The new case in ``test=latency`` gives the line above the timed line
254 shapes, so four runs start without an ID in its last two words, and the timed line's last
run continues a shape, folds a second, passes the four runs in an empty cycle and folds ten
more while the tail item waits for reads. The dot's record leaves at 24 cycles on the RTL and
at 25 on both mutants.

No case with a margin exists for 92 and 94. A missing TOUCH delays one FOLD by one cycle, and
the reads of the previous line go on during that wait whenever the window has a free slot, so
a second wait in the same line is absorbed. Every condition of the early closes (free IDs,
free rename entries, held entries) can only improve when the tail item comes a cycle later.
Scratch searches agree: full-window tails (0 to 12 teeth, 2 to 17 shapes), runs without an ID
between folds (one to three groups of three to five), and trains of 20 to 40 gapless lines
with a fold after a read wait on every second line never moved a close by more than one cycle
with empty queues. With a backlog the lines drifted by two to six cycles and then recovered.

The failing runs of the check (``build/signoff/mutants/mutants/runs``)::

   2: BENCH FAIL events: unexpected record 0004000040000000000000000000000000000000000001000000c84c84000c84 (clk_px cycle 493, time 6169000)
   9: BENCH FAIL events: unexpected record 00080211c0000084000000a000094d800006000252001b00200002000a00000a (clk_px cycle 5163, time 64544000)
   23: BENCH FAIL latency: record 0004000040000000000000000000000000000000000001001001002002001002 left 26 cycles after its line end (clk_px cycle 101661, time 1270769000)
   26: BENCH FAIL overflow: unexpected record 0004000040000000000000000000000000000000000001000000040040000040 (clk_px cycle 24922, time 311531000)
   92: BENCH FAIL latency: record 0804000040000000000000000000000000000000000001001001002002001002 left 25 cycles after its line end (clk_px cycle 102609, time 1282619000)
   94: BENCH FAIL latency: record 0804000040000000000000000000000000000000000001001001002002001002 left 25 cycles after its line end (clk_px cycle 102609, time 1282619000)

Results
-------

::

   make mutants MUTANT_CORES=4

   ae84e33:
   PASS  mutants      2 of 2 items passed, 193 s
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - M8 (before)
     - 794f65a
     - 26 of 30
     - 18 of 20
     - 2, 9, 23, 26, 92, 94
   * - M8 (after)
     - ae84e33
     - 30 of 30
     - 20 of 20
     - none

``make bench`` passes at ae84e33 (lock, design 14 of 14, bench 16 of 16) with
``bench_pixels_per_cycle=16`` and ``bench_close_latency_cycles=24``. The new cases add 2,786
cycles to ``test=latency``, 1,350 to ``test=events`` and 187 to ``test=overflow``, about 1% of
the bench. ``rtl_simulation_s`` read 16.5 s before and 17.2 s after, on a machine with a load
of about six. The twelve runs played back to back from the old and the new case files, three
times each, took 15.0 s and 15.1 s on average. Only the events, latency and overflow case files
change, and ``model/make_eco_cases.py`` writes the area-limit files byte for byte as before.

Found in the model
------------------

The reference model leaves a start that finds no free ID out of the line buffer's count of 256
runs, while the RTL writes such a run into the line buffer and counts it. In a scratch scene
with 257 runs on a line whose last four starts got no ID, the RTL dropped the 257th run (a
shape's only run on that line, so the shape closed alone and flagged) and the model expected
that shape continued. The bench has no such line, so no bench run is affected.

Not run
-------

Coverage, the four-state check, gate-level simulation, ``make review-cases``, the cycle-trace
comparison and the area-limit revision's bench and mutant check were not run.
