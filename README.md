# Contour tracer

`contour_tracer` is the defect contour tracer and shape extractor of one sensor channel of
the reticle-inspection image processor. It takes 16 pixels of test and reference image a
clock, marks defect pixels against four thresholds, joins them into 8-connected shapes line
by line, and sends each closed shape south as a 256-bit record (bounding box, area, first-
and second-order moments, perimeter steps, flags) on a 64-bit valid/ready stream. It is one
flat sky130hd block, a 4:1 strip between the comparator (north) and the report engine
(south), with nine SRAMs, clocked at 80 MHz, and configured over APB3 on its own clock.

![Routed layout, run W11](runs/w11_routed.png)

The picture is the routed database of run W11, which W12, W15 and W17 rebuilt equal byte for byte, with its cells coloured by unit: comparator
(blue), run encoder (cyan), run queue (green), matcher (light green), line buffer (olive),
join unit (orange), fragment table with its accumulator between the two rows of fragment
macros (red), record output (purple), registers (brown), and cells whose names carry no unit,
such as synthesized gates, buffers and repair cells (grey).

## Status

**The current tree is not signed off.** Since release 1.0 the RTL and the constraints have
changed in three ways:

- The held words of both crossings have no reset and change only where their sender toggles
  the request, so a reset of one domain no longer hands the other side cleared words
  (`test=reset_apb` and `test=reset_px` fail on 74d54ec and pass now).
- The SRAM address and mask pins are held to 0.5 ns, in the flow's repair and in sign-off,
  through the SRAM Liberty copy (1.5 ns before).
- The interface states seven rules that it had left open or stated wrongly.

Run W18 (runs/w18_crossings.rst) built the layout inputs of 7b1f3db, which are those of the
current tree, with `make signoff NUM_CORES=8` from an empty build folder. The base gives
**SIGNOFF FAIL** on `slack` alone: setup at ss misses by 0.102 ns on one of 29,056 endpoints,
a wire path from the shadow `cfg_enable` at the east end through the comparator's acceptance
logic at the west end and back to `comparator.word_dropped`. Its other 28 checks pass, among
them `electrical`, which holds the SRAM address and mask pins to 0.5 ns (worst 0.404 ns, an
`addr1` pin at ss), `crossings`, `equiv`, `drc` and `lvs`, with hold +0.088 ns at ff and IR
drop 1.58% at 158.5 mW. Its `mutants` check caught 28 of 30; a `test=reset_px` check added
after 7b1f3db catches the other two (30 of 30 at 1fa2c2f).
The area-limit revision's ECO added 57 cells and moved none, and its `signoff` run fails
`slack` alone on the same path (-0.123 ns), with its other 29 checks passing (`frozen` 6 of
6, `goals` 5 of 5) and its own checks 3 of 3. `make signoff` took 275 min. The fix for the miss
is a register on that path, an RTL change that needs a new run.

Two close-latency misses of the matcher's tail item were also found after the release
(`tail_right_of_runs`, 31 cycles, and `tail_comb`, 81 cycles). Their mends pass the bench in
simulation but do not fit the frozen outline (run S6), so they stand in `signoff/pending`.

**Release 1.0: commit 74d54ec.** Its layout inputs and bench are those of the release
candidate 871469f; the commits between them change only records, documents and
`runs/signoff.csv`. The base, which has no oversize rule, is the shipped revision. The
area-limit revision is delivered beside it as a functional ECO on the base's routed
database.

Run W17 (runs/w17_release.rst) built 74d54ec with `make signoff NUM_CORES=8` from an empty
build folder, in a clean clone:

- Every stage's database, from synthesis to the final stage, is equal byte for byte to the
  ones that W14 and W15 built from the same inputs on another machine.
- The base gives **SIGNOFF PASS** (29 passed, `lock` among them), with setup +0.030 ns at ss
  and hold +0.065 ns at ff, and its own checks pass (8 of 8).
- The area-limit revision's ECO added 60 cells and moved none. Its own checks pass (4 of 4).
- The revision's `signoff` run inside `make signoff` was killed by the out-of-memory killer
  (a python3 process at 12.6 GB) after 24 of its checks had passed. It was killed because the
  base's `--release` run had been started beside it. `make signoff` therefore printed
  `Revision lane: 3 passed, 1 failed`. The same step, `make eco-signoff-run`, was then run
  alone in the same build folder on the same databases and gives **SIGNOFF PASS** (30
  passed, `frozen` 6 of 6, `goals` 5 of 5). Both revisions' verdicts thus come from one build
  that started empty at one commit, but from two invocations, not one.
- `signoff run --release` gives SIGNOFF PASS on both: the base 30 passed (`record` 17 of
  17), the revision 31 passed (`record` 18 of 18), each run in its own output folder on W17's
  build.

Release 1.0 is signed off by `signoff`, but not at every target of the requirements. Five
rows of `signoff/pending` are the project's own, not keyed to a check of the command, so its
verdict does not show them:

- the throughput case N1, in which a line that costs 256 cycles by the count takes 377;
- the close latency when the join unit refuses its early closes (N3 C), 29 cycles against
  24;
- the close latency behind seven to thirteen untouched previous runs that fill the matcher's
  window ahead of the last word's run, 27 cycles against 24 (run M6);
- the close latency of a shape whose previous run lies right of every run still to come on
  the line, 31 cycles (`tail_right_of_runs`);
- the close latency behind a last run that touches more previous runs than the matcher's
  window holds, 74 cycles behind 60 teeth and 81 with the shape right of the run
  (`tail_comb`).

All five misses of the design are measured by `make review-cases`, and each would need an
RTL change after freeze (see the open items below).

The targets table gives release 1.0's figures, both revisions' from W17 at 74d54ec. For the
current tree, W18's base differs in setup at ss (-0.102 ns, missed), hold at ff (+0.088 ns),
IR drop (1.58% at 158.5 mW), the SRAM address and mask pins' slew limit (0.5 ns, worst
0.404 ns), the synthesized size (46.496% of the frozen core), the latest `clk_px` sink
(3.433 ns at slow) and its mutants (above). Where a row also names W12,
the figure was first read in W12's record; W17 rebuilt the same layout inputs and gives the
same figures wherever both report them.

| Target (requirements) | Base (shipped): measured | Run, commit | Area-limit revision (W17) | State |
|---|---|---|---|---|
| Sustained 16 pixels a clock | 16 pixels a cycle, `test=workload`, with 203 gapless lines at exactly 256 cycles by the count | W12, 5ffe1fa (bench); T2, M4 | 16 pixels a cycle | met for the A1 arrangement; not for untouched runs behind a long split run, where a line takes 377 cycles (N1, `make review-cases` at ccc845e) |
| Close latency at most 24 cycles | 24 cycles, `test=latency`, behind six untouched previous runs in the matcher's window and behind runs without a fragment ID; 23 with a last word touching up to 9 shapes (W12) | W17, 74d54ec; M6, 24b0996 (bench); W12, 5ffe1fa; T2, M4 | 24 cycles (W17) | met, except where early closes are refused, 29 cycles (N3 C, `make review-cases` at ccc845e), and behind seven to thirteen untouched previous runs, 27 cycles (`full_window_tail`, M6) |
| clk_px 80 MHz at ss 1.60 V 100 C | routed, extracted: setup +0.030 ns at ss, after the clock skew stage delayed seven of the join unit's `close_high` registers (-0.007 ns in W10, -0.727 in W9) | W17, 74d54ec; W12, 5ffe1fa | setup +0.030 ns at ss | met |
| pclk 50 MHz, asynchronous | setup and hold pass in every corner (pclk path group), `clocks` and `crossings` pass | W17, 74d54ec; W12, 5ffe1fa | `clocks` and `crossings` pass | met |
| Scan shift 25 MHz, 8 chains | 8 chains of 1,451 flops shift in `make scan-shift`; shift setup +3.596 ns (ss), hold +0.065 ns (ff) | W17, 74d54ec; W12, 5ffe1fa | 8 chains shift (`make eco-checks`) | met |
| Hold at ff | +0.065 ns in both modes, at the scan input of a delayed `close_high` register (+0.083 in W10; -0.159 before the route ECO's 24 delay cells) | W17, 74d54ec; W12, 5ffe1fa | +0.053 ns | met |
| Uncertainty 375 ps setup, 50 ps hold | in both SDCs, `sdc` passes | W17, 74d54ec; W12, 5ffe1fa | `sdc` passes | set |
| Port budgets (4.4 / 5.0 / 11 ns) | `sdc`, `constrained` and `clocks` pass; port skew of `clk_px` 0.182 ns at ss (at most 0.5) | W17, 74d54ec; W12, 5ffe1fa | `clocks` passes | met |
| Outline 4:1 at 46% starting utilization | 4,580.48 x 1,145.12 um, frozen; S5's RTL fills 46.46% of the core, and 50.5% after placement (`make check-floorplan`) | W17, 74d54ec; W12, 5ffe1fa | frozen (`frozen` passes); 46.42% starting, 52.8% after the ECO | met (frozen) |
| Insertion delay at most 4.0 ns | `clk_px` 3.949 ns at slow, 2.357 at typical, 1.612 at fast (skew 0.954, 0.624, 0.431), latest at the join unit's `op_*` registers; `pclk` 1.158 ns at slow (`make clock-tree`) | W17, 74d54ec; W12, 5ffe1fa | `clk_px` 3.949 ns, `pclk` 1.182 ns at slow | met, 51 ps inside the limit at slow |
| Clock slew 150 ps at typical | 105 ps, `clocks` passes (16 of 16) | W17, 74d54ec; W12, 5ffe1fa | `clocks` passes | met |
| Signals met1 to met4, grid met4 and met5 | `routing` passes with met4 as the top signal layer | W17, 74d54ec; W12, 5ffe1fa | `routing` passes | met |
| Static IR drop 2% per rail at 3 mW per SRAM | 1.57% (28.2 mV) on VDD and 1.55% (28.0 mV) on VSS at 157.6 mW, fed only at the ten met5 strap ends of each rail | W17, 74d54ec; W12, 5ffe1fa | 1.567% at 157.6 mW | met |
| Slew and capacitance limits | no pin over at any corner in either mode (`electrical` 19 of 19); W9's eight pins came from the route ECO's detoured reroute (R6) | W17, 74d54ec; W12, 5ffe1fa | `electrical` passes | met |
| Antenna rules | no net over; 4,835 diodes on the global routes and 213 in the route ECO's rounds (W10) | W17, 74d54ec; W12, 5ffe1fa | no net over, after three diode rounds | met |
| Clock gates on the fragment table and lanes | 9 and 4 gates, each with its own branch of the tree | W3 | clock tree frozen, 0 changes | met |
| About 38,000 cells (an estimate) | 74,426 synthesized cells by `signoff`'s count (74,435 in the flow's report) with `RENAME_ENTRIES` 16 (S5's RTL), 46.46% of the frozen core | W17, 74d54ec; W12, 5ffe1fa | 74,127 synthesized cells; 60 cells added by the ECO, none moved (at most 300) | plan corrected to the measured count |
| Coverage of the RTL by the bench | lines 99.87% (1,587 of 1,589), branches 99.42% (518 of 521) | W17, 74d54ec; W12, 5ffe1fa | lines 99.88%, branches 99.43% | met |
| No control output unknown after reset (four-state, Icarus) | none unknown (3,085 checks), `make fourstate` on the committed RTL | W17, 74d54ec; W12, 5ffe1fa | 3,085 checks, none unknown | met |
| Mutants | 30 of 30 caught, control 20 of 20 (17 of 20 before, survivors 91, 92, 94) | W17, 74d54ec (`signoff` and `--release` on the base); M6, 24b0996 (mutant check) | 30 of 30 caught, control 20 of 20 (W17) | met |

The run records are in [runs/](runs/), each with its reports and pictures, and the last
run's figures are in `runs/signoff.csv`. The open items stand in `signoff/pending` or below:

- Throughput: a line of 128 runs that split one long previous run and 127 runs that touch
  every second one of 254 teeth behind it costs 256 cycles by the count but takes 377,
  because the window holds eight previous runs and the line buffer gives one read a cycle
  (design review N1). In a stretch of such lines, 15 of 24 lines overflow the run queue
  (`make review-cases` at ccc845e).
- Close latency: when the join unit refuses its early closes (too few free IDs or rename
  entries, or a held rename entry whose survivor is not yet continued), a shape that closes
  alone leaves at the line end, one cycle after the last word's last event, which can be
  later than 24 cycles. Behind a held entry with eight events in the last word it leaves after
  29 cycles (N3 C, `make review-cases` at ccc845e).
- Close latency behind a full window: previous runs that no run of the line touches, read into
  the matcher's window while it waited, are passed four a cycle when the last word's run
  arrives, and the tail item waits for the reads behind them. With seven to thirteen such runs
  a shape that closes alone leaves after 25 to 27 cycles (`full_window_tail`, run M6).
- M6's cases catch the three mutants that survived W9 to W12 (control 20 of 20 in the mutant
  check at 24b0996). M4's survivor 30 was not drawn and is not shown caught.
- The area-limit revision's verdict in W17 comes from its `signoff` step run a second time
  in the same build folder, after the out-of-memory killer stopped the first one inside
  `make signoff` (see Status). No single `make signoff` invocation from an empty folder has
  yet printed a pass for both lanes.
- Crossings: when a sender's reset falls within the setup time of the edge at which the
  sender loads new held words, and its request flag was 1, the flag still falls and the other
  side can load a mix of old and new bits (*Contour tracer specification*, Crossings). A
  return-to-zero handshake, in which a reset only lowers a request and the receiver loads on
  a rise, would close it. The zero-delay bench cannot show a reload that a reset causes, so
  the request level that guards the interrupt bits is checked only by reasoning.
- Timing of the current tree: W18 misses setup at ss by 0.102 ns on the path from the
  shadow `cfg_enable` to `comparator.word_dropped`, which crosses the strip twice. A register
  on `accepting` in the comparator would leave one crossing on each path.
- Timing margin of release 1.0: setup at ss holds by 30 ps, after the clock skew stage delayed seven
  `close_high` registers. The join unit's closing search stays one long single-cycle loop
  (-0.449 ns after detailed routing), and the route ECO's three passes (W10) brought it to
  -0.004 ns on their own extraction; its last pass found only three cells to resize, and
  pin swaps read -0.025 ns once routed. A search that covers the event's take as well as
  the close decision, or a region that keeps the join unit in one piece beside the matcher
  (it is now placed in two parts, one north of the other; see the picture), would give
  margin back.
- The latest `clk_px` sinks, the join unit's `op_*` registers, arrive at 3.949 ns at slow,
  51 ps inside the 4.0 ns limit.
- The area-limit revision's cycle-trace comparison with the base was last run on S5's RTL
  (E5), which is still the RTL of both revisions.

## RTL freeze

The RTL is frozen at commit 25ca16f. Synthesis of that commit gives 71,217 cells with
571,987 um² of cell area, and the nine SRAMs add 1,810,239 um², so the netlist covers
2,382,226 um². At 46% starting utilization the core must hold 2,382,226 / 0.46 =
5,178,753 um². With the 4:1 outline and a core margin of 5.44 um on each side, a die height
h gives a core of (4h − 10.88) x (h − 10.88) um, which reaches that area at h = 1,144.65 um.
Rounded up to 417 rows of 2.72 um, the outline is fixed at:

| Die width | Die height | Die area | Core | Starting utilization |
|---|---|---|---|---|
| 4,580.48 um | 1,145.12 um | 5,245,199 um² | 4,569.60 x 1,134.24 um (5,183,023 um²) | 45.96% |

The floorplan uses this outline from the freeze on, and `make check-floorplan` holds the die
to 4:1 and the synthesized netlist to 46% of the core. A later RTL change needs a reason from
a report, a review or a failing test.

Synthesis has since mapped the rename table and the release queue to flip-flops before it
widens them, so that the comparison with the RTL can pair their registers. That gives 71,379
cells (run W2), 0.2% more than at the freeze, and the outline stays as it is.

Three functional misses found after the freeze were fixed in the RTL, each with a failing
case in the bench first (runs T2, S2, M4): lines at exactly 256 cycles in the arrangement of
A1 now run back to back, a shape that closes alone leaves within 24 cycles when the last
word's run touches up to nine shapes, and no line end is lost when empty lines meet a long
matcher stall. The matcher's window grew to eight slots with read-ahead and the join unit
closes unreachable fragments ahead of a line's last events. The fixes first grew the netlist
to 46.73% of the frozen core; the RTL was then reduced, with every bench case's record stream
equal cycle for cycle, to 2,395,627 um² and 71,779 cells, 46.22% of the core, so the outline
stays as frozen. The join unit's searches were also rewritten so that Icarus simulates the
committed file in `make fourstate`.

The requirements estimate the block at about 38,000 cells, and the plan's unit estimates add
up to 39,500. Synthesis with the flow's delay-oriented mapping gives about 71,400 cells with
the rename table at its smallest accepted size (16 entries), of which about 11,200 are
flip-flops. The planned size was therefore corrected from the estimate of 38,000 to the
measured count. This is a correction of the plan and not a miss, and nothing was padded or cut
to approach the estimate. The specification's unit table gives each unit's synthesized count
beside its estimate, and the total with the stock mapping beside the flow's.

## Using the repository

You need the tools of the machine image on `PATH`: Yosys (with `read_slang`), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout and the sky130A kit in
`$PDK_ROOT`. The project also needs `signoff`, the sign-off command of this machine, which
judges every check; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state check, the flow through placement, `signoff run --early`, the floorplan check and its damaged cases |
| `make bench` | `signoff run signoff/contour_tracer.toml --only lock,design,bench` |
| `make coverage` | line and branch coverage of the bench through `signoff` |
| `make mutants` | the mutant runs of `signoff` |
| `make synth` | synthesis with OpenROAD-flow-scripts |
| `make floorplan` | floorplan, macros, taps, pins, power grid, scan flops |
| `make place` | global placement, scan stitching, high-fanout trees, a buffer beside each SRAM write-side input, repair and detailed placement |
| `make place-timing` | setup repair at placement, to judge RTL and floorplan |
| `make cts` | clock trees, then timing repair with the constraints read again |
| `make global-route` | global routing, repair of slew, capacitance, setup and hold on its estimates, a second global routing with its own repair, antenna diodes on the global routes, and a repair after the diodes in a session of its own |
| `make congestion-map` | a picture of the global routing, each GCell coloured by its fullest layer |
| `make route` | detailed routing, then the route ECO in passes, each in sessions of its own: on the parasitics extracted at both corners, gate resizing for slew, capacitance and setup and a delay cell on each flop data pin under 0.08 ns of hold; detailed routing of the changed nets inside the global routes that they had; diodes for the nets still over the antenna rule, one round a session; and a new extraction, whose setup, hold, slew and capacitance decide whether another pass runs (three at most); then the clock skew stage, which gives each flop that still misses setup by less than 30 ps, with room after its output and in hold, a clock buffer of its own on its leaf, and keeps its result only if it is better; then fill. Each route on the routed database is tried first for one pass in a session of its own, and the net of any pin without an access point (DRT-1231) is cleared before the real route. `ROUTE_ECO_EDITS=0` leaves out the edits |
| `make gds` | the GDS, streamed with KLayout |
| `make handoff` | LEF, netlist, and Liberty and SPEF for each corner, each corner in its own session, and the SDC of each mode |
| `make signoff` | the layout from a clean checkout to GDS, then two lanes side by side: the base's hand-off views, the whole `signoff` run with `--record` (figures to `runs/signoff.csv`) and the project's own checks below; and the area-limit revision by ECO on the routed base, its views, its `signoff` run and its own checks. The lanes' logs are `build/flow/logs/signoff_base.log` and `signoff_eco.log` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (utilization, outline, keep-outs, pin sides, macro orientation, chains, layers) |
| `make fourstate` | a four-state Icarus run in which no control output may be unknown after reset |
| `make review-cases` | plays the cases that the RTL still misses (design review N1 and N3 C, M6's full window, the tail item's two misses of S6, and M7's run without an ID and full window with more folds) with the bench on the RTL in Verilator, outside the sign-off bench and CI. Each case prints PASS, MISS with its figures, or FAIL when it could not run, and the target fails unless every case passes. A case of several scenes plays each from its own file and gives the worst close and each scene's figure. At 6dde185 it gives `MISS n1_split_teeth` (split line 377 cycles against 256 by the count, 15 of 24 lines flagged overflow), `MISS n3c_held_rename` (close latency 29 cycles, limit 24), `MISS full_window_tail` (26 cycles), `PASS tail_right_of_runs` (24 cycles at most), `MISS tail_comb` (75 cycles), `MISS null_id_tail` (27 cycles at worst, 8 of 9 scenes late) and `MISS full_window_folds` (28 cycles at worst, 28 of 36 scenes late). `REVIEW_CASES=latency` plays another case, which passes at 24 cycles |
| `make scan-shift` | flushes a pattern through every scan chain of the final netlist in Verilator |
| `make clock-tree` | insertion delay and skew of each clock at the slow, fast and typical corners, one corner a session, on the routed design with its extracted parasitics; fails over 4.0 ns |
| `make scan-shift-case`, `make clock-tree-case`, `make check-floorplan-cases` | run each check on a damaged design, where it must fail |
| `scripts/trace_compare.sh OLD [NEW]` | compares the workload's record stream of two RTL revisions cycle for cycle |
| `make eco` | the area-limit revision: patches a copy of the RTL and bench with `eco/rtl.patch` and `eco/tb.patch`, synthesizes it, and runs `eco/area_limit.tcl` on the base's routed database to a GDS in `build/eco` |
| `make eco-signoff-run` | `signoff run signoff/contour_tracer.toml -D variant=eco`, with the revision's files, `[frozen]` table and 300-cell goal from `signoff/eco.toml` |
| `make eco-checks`, `make eco-handoff` | the scan shift, four-state, clock-tree and floorplan checks, and the hand-off views, on the revision |
| `make eco-trace` | compares the record streams of the two revisions on the workload, cycle for cycle, with the area limit off and at 4,096 pixels |
| `python3 model/make_cases.py` | writes the bench's cases in `tests/cases/` from the reference model |
| `python3 model/make_eco_cases.py` | writes the revision's cases (`tests/cases/area_limit_*.hex`) from the reference model with the area limit, after `make_cases.py` |
| `python3 model/make_review_cases.py` | writes the cases for `make review-cases` (`n1_split_teeth`, `n3c_held_rename`, `full_window_tail`, `tail_right_of_runs`, `tail_comb`, and `null_id_tail` and `full_window_folds` with a folder of one file pair a scene each) from the reference model |

`make signoff NUM_CORES=8` from an empty build folder took 245 min in W17, on 15 cores at
2.45 GHz: 3 h 6 min from synthesis to the base's GDS (13 min to placement and its repair, 5
for the clock tree, 34 for global routing with its repairs and diodes, 35 for detailed
routing, 86 for the route ECO's three passes 11 for the clock skew stage and 2 for the GDS), then 34 min
for the base's lane and 59 min for the revision's. That figure includes the revision's
`signoff` step only up to the point where it was killed; run alone, that step took 29 min,
so an uninterrupted run would take about 4 h 25 min. W12's machine took 3 h 48 min to the
GDS; on W14's, with 15 cores at 2.0 GHz, W15's times put the whole run at about 9 h 50 min.
The base lane's `signoff` run and the revision's ECO used at most 30.4 GB together (W17),
but two `signoff` runs side by side passed the 47 GB of W17's machine: run nothing else
beside `make signoff`.
The detailed route gives the same database at three threads as at eight (W15); the other
stages were not tried at another thread count, so keep `NUM_CORES=8`.

`build/` is meant to be a link to a folder outside the checkout (for example under
`/var/cache`); every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking bench and the SRAM simulation models |
| `model/` | the reference model and the case generators |
| `tests/` | the scan shift and four-state benches, clock gate models for netlist simulation, and in `cases/` the bench cases and the damaged designs, all written by this project |
| `flow/` | flow settings, constraints by mode, Tcl stages |
| `scripts/` | floorplan check, clock tree report, scan shift simulation, congestion map, layout picture, cycle-trace comparison, four-state run, cases that the RTL still misses |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
