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

**The current tree is not signed off, and release 1.0 (commit 74d54ec) stands.** Since
that release the RTL and the constraints have changed in these ways:

- The held words of both crossings have no reset and change only where their sender toggles
  the request, so a reset of one domain no longer hands the other side cleared words
  (`test=reset_apb` and `test=reset_px` fail on 74d54ec and pass now).
- The SRAM address and mask pins are held to 0.5 ns, in the flow's repair and in sign-off,
  through the SRAM Liberty copy (1.5 ns before).
- The comparator registers line acceptance at its own end of the strip, so that no path from
  the shadow configuration crosses the strip twice (W18 missed setup by 0.102 ns on one).
- The matcher's tail item bounds the line's remaining runs by the pixel after the last run
  written since the previous line end, leaves runs without a fragment ID off its list, and
  lists the previous line's last four runs, which the line buffer keeps, beside its window.
  A line that the next line's start ends gives one record for a shape again (`test=events`
  and its seeded random traffic fail on 938d952) (S8).
- While unread runs stand between, items close shapes that no remaining run can touch: a
  passed window run, or a kept run right of the line's reach or between the current and
  the next run, whose shape has no other run on its line. The join unit marks, for each
  line, the IDs of fragments that join a second run there, and the line buffer keeps the
  marks. A shape that closes alone beside one run that folds up to 64 shapes, or beside
  nested combs, now leaves at 20 cycles with 64 rename entries (25 to 72 on 61a2a99), and a
  dot between the last word's two runs at 22 (S9).
- Synthesis gives 2,407,099 um², 46.45% of the frozen core, within the floorplan check's bound
  of 46.5% (C8, W22).
- Global placement pads every cell by two sites on each side and holds the join unit, with
  the tail item's list registers, in a region 700 um high (x 1,150 to 1,690 um, y 220 to
  920 um); the global route stages hold back 35% of met1 and 30% of met2. Without padding
  the placer's routability step packed the join unit's region tighter in each round (G12),
  and with one site the detailed router needed over nine passes and two hours (W24); with
  two it ended clean in 35 minutes (W25).
- The first global route stage repairs slew, capacitance, long wires and hold, and leaves
  setup to the global repair, which places diodes on a fresh route in one session and
  repairs in a second session on a fresh route of the placement with those diodes, since
  no repair can follow diodes in the session that placed them (EST-0104, G13).
- The interface states seven rules that it had left open or stated wrongly, and its
  Throughput and latency section gives the 24-cycle bound for empty queues with the refused
  early closes and the arrangements that still miss it.

The bench passes 16 of 16 in both revisions with a worst close of 24 cycles, and `make
bench-entries` passes its 40 scenes at 16 and at 64 rename entries in both revisions (S9).
Coverage is 99.886% of lines and 99.50% of branches, and the four-state check passes. The
mutant check catches 30 of 30, and 20 of 20 in control logic (S9, and M9 after the cases
that catch a saturation on the wrong bit of the area and open-ends sums). The cycle-trace
comparison on the sustained workload is equal to 9ec58c2 beat for beat. Against 74d54ec it gives the same
records, and the last 170 leave 3 cycles earlier, from 5a13612 on, where the tail item first
went once every unread previous run was a kept run (S9). CI passed 9 of 9 in 875 s at
c7479c7 (C10), with M9's cases and the RTL of C8 (0dd3f97). At 8875c2e it failed the
floorplan bound with a run queue change that was then taken back (C9). The cycle-trace comparison at ba1c928 (T3)
gives release 1.0's 3,317 records in the same order in both revisions, the last 170 three
cycles earlier from 5a13612 on, and `make eco-trace` passes there.

No layout of these changes has been signed off. The runs of `make signoff NUM_CORES=8` from
an empty build folder since the release:

- W18, at 7b1f3db, gives **SIGNOFF FAIL** on `slack` alone for both revisions (setup
  -0.102 ns at ss on the path that the comparator's acceptance register now cuts), with every
  other check passing, `electrical` among them with the SRAM pins at 0.5 ns (worst 0.404 ns).
- W19, at 3e259e7, was cut off during detailed routing when its machine was shut down.
- W20, at e59075c, was stopped in global routing with 673 and 515 edges of overflow where
  the central channel opens beside the west macros. Run G8 then kept cells out of that mouth
  with a soft blockage, which the tree holds (`flow/scripts/macros.tcl`), and routed the
  same inputs without overflow.
- W21, at 9ec58c2, was stopped in global routing. Placement repair ended at -1.09 ns (G8:
  -0.53) and the clock tree stage at -0.61 ns, with the join unit's closing search, the
  tail item's list and the run queue's writes the worst paths, and the first global route
  left 6,639 edges of overflow.
- W22, at ba1c928, whose RTL carries every repair above, was stopped in global routing. The
  clock tree stage reached -0.17 ns (TNS -2.88 ns), but the first global route left 385 edges
  over along the join unit region's north and east edges, and the repair after it made no
  progress in 93 minutes, inside the router's incremental reroutes. G11 then removed the
  overflow by holding back less of met1 and met2 (30% and 25%), and placed the tail item's
  list registers in the join unit's region with their decode, which cut the routed wire from
  7.59 to 6.89 m and took the worst slack after the first repair on the routed estimates from
  -1.89 ns (the closing search) to -0.36 ns. Neither of G11's detailed routes finished.
- G12 placed the tree's netlist with and without padding and with three region heights. One
  site of padding and the 700 um region route the clock tree's database globally without
  overflow with 40% of met1 and 35% of met2 held back, where the tree before left edges over,
  and end the clock tree stage at -0.15 ns (TNS -5.3 ns). The tree held one site until
  W25.
- W23, at 6304835 (padding, 600 um region), was stopped in its first global route's repair
  at -1.87 ns, beside W24, which read -0.42 ns at the same point (G12).
- W24, at 3e179c9, built the tree's layout inputs up to the global route. Both global route
  stages had no overflow, and the global repair ended at -0.54 ns (TNS -13.6 ns, hold
  +0.07 ns), with the join unit's closing search worst. Its first detailed route was stopped
  after nine passes at 2,672 violations, which lay in the join unit's region and the matcher
  beside it. The global repair run again with a fresh route ended at -1.38 ns, because the
  diodes that it placed last detoured nets that it did not repair, and the second detailed
  route, at 46,961 violations after three passes, was cut off in its fourth when the machine
  was shut down (runs/w24_signoff.rst).
- W25 rebuilt the tree from an empty build folder on a new machine. With 40% of met1 and 35%
  of met2 held back the first global route read -7.28 ns against -4.70 ns, for 1.6% fewer
  detailed-routing violations, so the reserves stay; the global route stages were rebuilt as
  the first list of this section says, and the global repair at d5cf97b ended at
  -1.36 ns (TNS -46.3 ns), the closing search again worst. With two sites of padding (G13)
  the detailed route ended clean after twelve passes in 35 minutes, on a global repair at
  -0.97 ns (TNS -1,082 ns, 0df2e94), and its extraction read -1.848 ns; the route ECO's
  three passes ended at -1.284 ns and the clock skew stage at -1.086 ns, hold +0.089 ns,
  with no slew, capacitance or antenna miss. Its base gives **SIGNOFF FAIL** on slack
  (-1.0846 ns at ss, 60 endpoints) and clocks (clock slew 192.7 ps at tt on 11 pins of the
  APB counters, limit 150 ps), with 26 items passing, drc and lvs among them. The
  revision gives SIGNOFF FAIL on gatesim, equiv, rtl, slack and clocks, and its scan
  shift and floorplan checks fail (see the open items). With the tree's settings (two sites, d5cf97b) the global repair ends at -0.92 ns,
  TNS -63.0 ns, and the detailed route ended clean in 37 minutes
  (runs/w25_global_repair.rst).

The last layout that finished is W17's, of release 1.0 (74d54ec). It lacks every change in
the first list of this section: the crossings' held words without reset, the SRAM address and
mask pins at 0.5 ns, the comparator's acceptance register, the tail item's bound and list,
and the early closes beside folds.

Release 1.0 is the signed-off release. Its layout inputs and bench are those of the release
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

Release 1.0 is signed off by `signoff`, but not at every target of the requirements. Rows
of `signoff/pending` that are the project's own, not keyed to a check of the command, list
the misses of the design, which its verdict does not show. In release 1.0 these are the
throughput case N1 (a line that costs 256 cycles by the count takes 377) and close latencies
over 24 cycles: 29 where the join unit refuses its early closes (N3 C), 27 behind untouched
previous runs in a full window (M6), 31 for a shape right of every run still to come on the
line (`tail_right_of_runs`), and 81 behind a last run that touches more previous runs than
the window holds (`tail_comb`).

In the current tree the close-latency misses of release 1.0 are mended, and `make
review-cases` measures the misses that stand (S9):

- the throughput case N1, 360 cycles against 256 (`n1_split_teeth`);
- refused early closes, 29 cycles (`n3c_held_rename`);
- a dot between the last word's two runs behind more previous runs than the window holds,
  with four to seven previous runs right of it, 25 to 28 cycles (`gap_dot_many_right`, with
  64 rename entries; the same on 61a2a99), and 25 to 27 with 16 (`gap_dot_many_right_16`);
- a shape of one run whose ID shares its low five bits with a shape of two runs on its line,
  beside a run that folds many shapes: 26 and 27 cycles with 16 rename entries
  (`shared_low_bits_16`), and 35 to 61 with 64 (`shared_low_bits_64`).

`wide_tail` now passes: the bound covers empty queues, and its scenes whose runs are still
queued when the last word arrives are reported without being judged (19 to 42 cycles).

The targets table gives release 1.0's figures, both revisions' from W17 at 74d54ec. Where a
row also names W12, the figure was first read in W12's record; W17 rebuilt the same layout
inputs and gives the same figures wherever both report them. The current tree's figures that
differ stand in the paragraphs above and in the run records W18, W20, S8, W21, W22 and G11.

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

- The misses of the design in the list above: one throughput case and two close-latency
  cases, each measured by `make review-cases` (S9, and at 599e907 for the cases with 16
  rename entries and the shared low bits).
- M8's case for mutants 92 and 94 stopped catching them at 05e5267, where its dot closes
  before the folds. An arch behind the same runs without an ID (`test=latency`) catches them
  again at exactly the limit, 24 cycles on the RTL and 25 on the mutants, so a change that
  moves the tail item by one cycle can hide them again. The case for mutant 5 (f58cafa)
  depends on the window's eight slots ending exactly on a run without an ID and on four kept
  runs, so a change to either can hide it. M4's survivor 30 was not drawn and is not shown
  caught.
- Read in the RTL and not simulated: while no ID is free, the join unit's free search leaves
  out the ID on offer, which is then 255. If 255 is the only ID that comes back, the search
  still finds nothing and starts go without an ID until another ID returns. No bench case
  reaches this.
- The reference model does not count a start that finds no free ID toward a line's limit of
  256 runs, while the RTL does. In a line of 257 runs whose last four starts found no ID, the
  RTL drops the 257th run and the model keeps it (M8). No bench case plays such a line, and
  the model has not been changed.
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
- Layout of the current tree: no layout of it has been signed off, so the crossing,
  SRAM-slew and tail item repairs and the area-limit patch on them are not signed off. W25's
  trial with two sites of padding (0df2e94, before the tree took two sites and the second
  repair of d5cf97b) is the first layout of this RTL whose detailed route ended clean; its
  route ECO ended at -1.284 ns and the clock skew stage at -1.086 ns. With the tree's settings the global repair ends
  at -0.92 ns (TNS -63.0 ns), and with one site at -1.36 ns: each repair round ends on a
  legalization whose incremental reroutes detour nets through the join unit's region (in
  the one-site run a `nand2_2` of the closing search drives 0.15 pF for pins 130 um apart),
  and the route ECO after detailed routing only resizes gates. `make signoff NUM_CORES=8` from an empty folder
  rebuilds every stage at the pinned thread counts.
- The area-limit revision's scripted ECO (`eco/area_limit.tcl`) does not give the patched
  RTL's function on a layout of the current RTL: on W25's two-site trial, `signoff` found one
  register of the record path and 23 of the run moments differing from the RTL, and the
  gate-level area-limit test received a record that it did not expect; the revision's
  scan chain 4 breaks after 1,279 flops, and its synthesized area (2,411,474 um2, 46.53%)
  exceeds the floorplan check's 46.5%. The script last
  changed at e3af32a and passed these items in W18; b1c4be7 then changed the record path,
  the run moments and the RTL patch, but not the script.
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
- The cycle-trace comparison with 74d54ec differs in the timing of the last 170 records (3
  cycles earlier, from 5a13612 on); the line that gains the cycles was not traced (T3).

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

After release 1.0 the tail item's two mends first grew the netlist past the core's bound
(S6). Area was then given back in five units without a change at the ports, each change
compared with the old logic in simulation, and with both mends the netlist covers
2,383,809 um², 46.00% of the frozen core (S7, C6), so the outline stays as frozen.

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
| `make review-cases` | plays the cases of the design review and of the tail item (N1 and N3 C, `wide_tail`, the dots between two runs in `gap_dot_few_shapes`, `gap_dot_many_right` and `gap_dot_many_right_16`, and the shapes whose IDs share their low five bits with a split shape's in `shared_low_bits_16` and `shared_low_bits_64`, each case with a rename-entry count of its own on a copy of the top) with the bench on the RTL in Verilator, outside the sign-off bench and CI. Each case prints PASS, MISS with its figures, or FAIL when it could not run, and the target fails unless every case passes. A case of several scenes plays each from its own file and gives the worst close and each scene's figure; scenes whose runs are still queued when the last word arrives are reported and not judged. At b85dec9 it gives `MISS n1_split_teeth` (split line 360 cycles against 256 by the count, 15 of 24 lines flagged overflow), `MISS n3c_held_rename` (close latency 29 cycles, limit 24), `PASS wide_tail` (20 cycles in every scene with empty queues), `MISS gap_dot_many_right` (28 cycles at worst) and `PASS gap_dot_few_shapes` (22 cycles). At 599e907 it gives `MISS gap_dot_many_right_16` (27), `MISS shared_low_bits_16` (27) and `MISS shared_low_bits_64` (61). `REVIEW_JOBS` sets the build's threads |
| `make bench-entries` | builds the bench in Verilator on copies of the top with `RENAME_ENTRIES` 16 and 64, outside the sign-off bench, and plays the close-latency cases that `python3 model/make_entries_cases.py` writes for each count; prints each scene's close latency and PASS or FAIL for each count, in `make ci` too. `make eco-bench-entries` does the same on the area-limit revision |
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
| `python3 model/make_review_cases.py` | writes the cases for `make review-cases` (`n1_split_teeth`, `n3c_held_rename`, and `wide_tail`, `gap_dot_few_shapes`, `gap_dot_many_right`, `gap_dot_many_right_16`, `shared_low_bits_16` and `shared_low_bits_64`, each with a folder of one file pair a scene) from the reference model |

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
Each layout stage runs at a thread count of its own, whatever `NUM_CORES` is: the stages up to
the global repair at `PLACE_CORES` (4) and detailed routing and the stages after it at
`ROUTE_CORES` (8). The detailed route gave the same database at three threads as at eight
(W15), and G12's placement at four threads gave G11's figures at eight; other stages were not
compared at other counts, so keep the defaults.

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
