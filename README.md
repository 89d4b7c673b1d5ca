# Contour tracer

`contour_tracer` is the defect contour tracer and shape extractor of one sensor channel of
the reticle-inspection image processor. It takes 16 pixels of test and reference image a
clock, marks defect pixels against four thresholds, joins them into 8-connected shapes line
by line, and sends each closed shape south as a 256-bit record (bounding box, area, first-
and second-order moments, perimeter steps, flags) on a 64-bit valid/ready stream. It is one
flat sky130hd block, a 4:1 strip between the comparator (north) and the report engine
(south), with nine SRAMs, clocked at 80 MHz, and configured over APB3 on its own clock.

![Routed layout, run W9](runs/w9_routed.png)

The picture is the routed database of run W9, with its cells coloured by unit: comparator
(blue), run encoder (cyan), run queue (green), matcher (light green), line buffer (olive),
join unit (orange), fragment table with its accumulator between the two rows of fragment
macros (red), record output (purple), registers (brown), and cells whose names carry no unit,
such as synthesized gates, buffers and repair cells (grey).

## Status

The design is **not signed off**. The last whole sign-off run is W9: the steps of `make
signoff` from an empty build folder in a clean clone, on S5's RTL (5a8f3d8) and the route ECO
of 91a4601, whose build inputs equal this checkout's (runs/w9_signoff.rst). The base's
verdict is SIGNOFF FAIL, with the clock figures, hold, drop, DRC, LVS, equivalence, the bench,
gate simulation, coverage and mutants passing:

- slack: setup at ss in the functional mode is -0.727 ns at 41 endpoints, all in the join
  unit's closing search. Before the route ECO it stood at -0.451 ns (W8a, same database).
  The route ECO's resizing read +0.022 ns on its own extraction, but the reroute of the
  resized cells' nets through the join unit's full GCells tripled some of them (the worst
  path's `_029831_` from 56 to 184 fF), and no timing check runs after that reroute.
- electrical: two cells that the route ECO resized drive 169 fF against 154.7 and 54 fF
  against 50.4 at ss, with up to 1.63 ns of slew against 1.5 on their nets; the same
  reroute is the cause.
- antenna: 1 net (met2, ratio 481 against 400) after the route ECO's three diode rounds,
  which took detailed routing's 133 nets to 10, 1 and 1 (W5: 164 with the rounds off).
- The port skew of `clk_px` that failed `clocks` in W8a (0.586 ns against 0.5) now passes:
  the route ECO moves the gates of lanes 0 and 3 off the long express branch along the north
  edge onto the nearest earlier gate's clock net.

Three rows of `signoff/pending` are functional (the throughput case N1, the close latency
when early closes are refused, N3 C, and the three mutant survivors). They are not `tool:`
rows, so `make signoff` cannot give SIGNOFF PASS until the RTL or the bench answers them.
The area-limit revision's ECO ran on W9's base (below and runs/w9_signoff.rst), and release
1.0 is not made.

| Target (requirements) | Measured | Run, commit | State |
|---|---|---|---|
| Sustained 16 pixels a clock | 16 pixels a cycle, `test=workload`, with 203 gapless lines at exactly 256 cycles by the count | T2, M4, 894ec5e | met for the A1 arrangement; not for untouched runs behind a long split run (N1) |
| Close latency at most 24 cycles | 23 cycles, `test=latency`, last word touching up to 9 shapes | T2, M4, 894ec5e | met, except where early closes are refused (N3) |
| clk_px 80 MHz at ss 1.60 V 100 C | routed, extracted: setup -0.727 ns at 41 endpoints of the join unit's closing search (-0.451 before the route ECO, W8a) | W9, 91a4601 | **missed** (the frozen RTL met it: +0.061 ns, W3) |
| pclk 50 MHz, asynchronous | setup and hold pass in every corner (pclk path group), `clocks` and `crossings` pass | W9, 91a4601 | met |
| Scan shift 25 MHz, 8 chains | 8 chains of 1,451 flops shift in `make scan-shift`; shift setup +3.564 ns (ss), hold +0.082 ns (ff) | W9, 91a4601 | met |
| Hold at ff | +0.082 ns in both modes, after the route ECO's 24 delay cells (-0.172 without them, W8a) | W9, 91a4601 | met |
| Uncertainty 375 ps setup, 50 ps hold | in both SDCs, `sdc` passes | W9, 91a4601 | set |
| Port budgets (4.4 / 5.0 / 11 ns) | `sdc`, `constrained` and `clocks` pass; the port skew of `clk_px`, 0.586 ns in W8a, is within 0.5 ns after the route ECO's move of two lane gates | W9, 91a4601 | met |
| Outline 4:1 at 46% starting utilization | 4,580.48 x 1,145.12 um, frozen; S5's RTL fills 46.46% of the core, and 50.5% after placement (`make check-floorplan`) | W9 | met (frozen) |
| Insertion delay at most 4.0 ns | `clk_px` 3.953 ns at slow, 2.359 at typical, 1.613 at fast (skew 0.953, 0.623, 0.431), latest at the join unit's `op_*` registers; `pclk` 1.157 ns at slow (`make clock-tree`) | W9, 91a4601 | met, 47 ps inside the limit at slow |
| Clock slew 150 ps at typical | `clocks` passes (16 of 16) | W9, 91a4601 | met |
| Signals met1 to met4, grid met4 and met5 | `routing` passes with met4 as the top signal layer | W9, 91a4601 | met |
| Static IR drop 2% per rail at 3 mW per SRAM | 1.57% (28.2 mV) on VDD and 1.55% (28.0 mV) on VSS at 157.6 mW, fed only at the ten met5 strap ends of each rail | W9, 91a4601 | met |
| Slew and capacitance limits | at ss, 2 pins over their capacitance limit (169.1 fF against 154.7, 54.0 against 50.4) and 6 over 1.5 ns of slew (up to 1.63 ns), on two nets that the route ECO's reroute lengthened; tt and ff clean | W9, 91a4601 | **missed** |
| Antenna rules | 1 net over (met2, ratio 481 against 400) after the route ECO's diode rounds took detailed routing's 133 to 1; 4,835 diodes on the global routes and 221 in the rounds | W9, 91a4601 | open |
| Clock gates on the fragment table and lanes | 9 and 4 gates, each with its own branch of the tree | W3 | met |
| About 38,000 cells (an estimate) | 74,426 synthesized cells by `signoff`'s count (74,435 in the flow's report) with `RENAME_ENTRIES` 16 (S5's RTL), 46.46% of the frozen core | W9 | plan corrected to the measured count |
| Coverage of the RTL by the bench | lines 99.87% (1,587 of 1,589), branches 99.42% (518 of 521) | W9 | met |
| No control output unknown after reset (four-state, Icarus) | none unknown (3,085 checks), `make fourstate` on the committed RTL | W9 | met |
| Mutants | 30 of 30 caught (1 more proved equivalent), control 17 of 20 (survivors 91, 92, 94) | W9 | met, with 3 survivors listed as open |

The run records are in [runs/](runs/), each with its reports and pictures, and the last whole
run's figures are in `runs/signoff.csv`. The open items stand in `signoff/pending`:

- Timing: the join unit's closing search misses setup at ss by 0.727 ns (W9), 0.451 ns
  before the route ECO (W8a). The route ECO judges its resizing before it routes the changed
  nets again, and in the join unit's full GCells that reroute made some nets two to three
  times longer. The next steps are to extract again after the reroute and repeat repair and
  route until the slack holds, to resize in place where the wires allow it, and, in the RTL
  and floorplan, a search that covers the event's take as well as the close decision and a
  region that keeps the join unit in one piece beside the matcher.
- Electrical: two nets lengthened by the same reroute are over their capacitance limit at
  ss, and six pins on them over 1.5 ns of slew (W9).
- Antennas: 1 net on the base (met2, ratio 481 against 400), where the route ECO's diode
  repair cannot add a diode (W9); the revision's diode rounds took it.
- Route ECO: a trial route in a session of its own now finds pins without an access point
  (DRT-1231) and their nets are cleared before the real route (R5, W9), so the edits are on.
  The move of late lane clock gates took the port skew of `clk_px` within its limit, but
  the latest `clk_px` sinks, the join unit's `op_*` registers, arrive at 3.953 ns at slow,
  47 ps inside the 4.0 ns limit (W9).
- Throughput: a line of one long previous run and 254 teeth, under 128 runs that split the
  long run and 127 that touch every second tooth, costs 256 cycles by the count but takes
  about 379, because the window holds eight previous runs and the line buffer gives one
  read a cycle (design review N1).
- Close latency: when the join unit refuses its early closes (too few free IDs or rename
  entries, or a held rename entry whose survivor is not yet continued), a shape that closes
  alone leaves after 24 cycles when the last word makes more than four events (N3, M4).
- Three mutants survive (W9, as in M5): each delays a merge by one cycle only where the
  matcher waits on a read; M4's survivor 30 was not drawn and is not shown caught; none is
  proved.
- The area-limit revision: on W9's base its ECO added 60 cells, moved none, rerouted 138
  nets and left no net over the antenna rule. Its trace comparison passes on S5's RTL (E5).
  Its sign-off (W9) is SIGNOFF FAIL with 26 checks passing, `frozen` (6 of 6) and the
  300-cell goal among them. It fails on the same setup and electrical misses as the base, on
  the antenna row, which then covered both revisions and is now narrowed to the base, and on
  `record`, because its make step did not pass `--record` (it does now). Release 1.0 is not
  made, since neither revision is signed off, and `signoff run --release` on the base fails
  on the antenna, slack and electrical items.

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
| `make route` | detailed routing, then the route ECO in passes, each in sessions of its own: on the parasitics extracted at both corners, gate resizing for slew, capacitance and setup and a delay cell on each flop data pin under 0.08 ns of hold; detailed routing of the changed nets inside the global routes that they had; diodes for the nets still over the antenna rule, one round a session; and a new extraction, whose setup, hold, slew and capacitance decide whether another pass runs (three at most); then fill. Each route on the routed database is tried first for one pass in a session of its own, and the net of any pin without an access point (DRT-1231) is cleared before the real route. `ROUTE_ECO_EDITS=0` leaves out the edits |
| `make gds` | the GDS, streamed with KLayout |
| `make handoff` | LEF, netlist, and Liberty and SPEF for each corner, each corner in its own session, and the SDC of each mode |
| `make signoff` | the layout from a clean checkout to GDS, then two lanes side by side: the base's hand-off views, the whole `signoff` run with `--record` (figures to `runs/signoff.csv`) and the project's own checks below; and the area-limit revision by ECO on the routed base, its views, its `signoff` run and its own checks. The lanes' logs are `build/flow/logs/signoff_base.log` and `signoff_eco.log` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (utilization, outline, keep-outs, pin sides, macro orientation, chains, layers) |
| `make fourstate` | a four-state Icarus run in which no control output may be unknown after reset |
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

The steps of `make signoff` were last run from an empty build folder for W9, at eight
threads on a machine with no other layout run. Synthesis to the base's GDS took 5 h 6 min
with one restart of the route ECO: 11 min to placement, 53 min of global routing, 46 of
detailed routing and 80 for the route ECO. The base's sign-off run and own checks took 51
minutes, and beside them the revision's ECO took 62 minutes and its sign-off run about 40
(runs/w9_signoff.rst). `make signoff` runs these one after another; from the stage times,
a pass with no restart would take about 6 h 45 min. That is an estimate, not a measured
run.

`build/` is meant to be a link to a folder outside the checkout (for example under
`/var/cache`); every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking bench and the SRAM simulation models |
| `model/` | the reference model and the case generator |
| `tests/` | the scan shift and four-state benches, clock gate models for netlist simulation, and in `cases/` the bench cases and the damaged designs, all written by this project |
| `flow/` | flow settings, constraints by mode, Tcl stages |
| `scripts/` | floorplan check, clock tree report, scan shift simulation, congestion map, layout picture, cycle-trace comparison, four-state run |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
