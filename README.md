# Contour tracer

`contour_tracer` is the defect contour tracer and shape extractor of one sensor channel of
the reticle-inspection image processor. It takes 16 pixels of test and reference image a
clock, marks defect pixels against four thresholds, joins them into 8-connected shapes line
by line, and sends each closed shape south as a 256-bit record (bounding box, area, first-
and second-order moments, perimeter steps, flags) on a 64-bit valid/ready stream. It is one
flat sky130hd block, a 4:1 strip between the comparator (north) and the report engine
(south), with nine SRAMs, clocked at 80 MHz, and configured over APB3 on its own clock.

![Routed layout, run W3](runs/w3_routed.png)

The picture is the routed database of run W3, with its cells coloured by unit: comparator
(blue), run encoder (cyan), run queue (green), matcher (light green), line buffer (olive),
join unit (orange), fragment table with its accumulator between the two rows of fragment
macros (red), record output (purple), registers (brown), and cells whose names carry no unit,
such as synthesized gates, buffers and repair cells (grey).

## Status

The design is **not signed off**. The last whole sign-off run of a routed layout is W3 (commit
6ab3bbc), on the RTL as frozen. Its verdict was SIGNOFF FAIL with 26 checks passing, antenna
and electrical open, and slack failing only on a stale pending row (runs/w3_signoff.rst).
Since then the RTL carries three functional fixes (T2, S2, M4), the route ECO upsizes the
drivers of electrical misses (R2), and the drop analysis is fed only at the met5 strap ends
(G5). W4, `make signoff` from an empty build folder at f23d244, routed the fixed RTL but stopped in
its route ECO: the reroute of the resized cells stayed at 1,432 violations, and the join
unit's closing search was still 0.315 ns short after resizing (runs/w4_signoff.rst). So no
sign-off verdict exists for the fixed RTL, and the layout figures below are W3's, on the
frozen RTL, and name it.

| Target (requirements) | Measured | Run, commit | State |
|---|---|---|---|
| Sustained 16 pixels a clock | 16 pixels a cycle, `test=workload`, with 203 gapless lines at exactly 256 cycles by the count | T2, M4, 894ec5e | met for the A1 arrangement; not for untouched runs behind a long split run (N1) |
| Close latency at most 24 cycles | 23 cycles, `test=latency`, last word touching up to 9 shapes | T2, M4, 894ec5e | met, except where early closes are refused (N3) |
| clk_px 80 MHz at ss 1.60 V 100 C | routed, extracted: setup +0.061 ns | W3, 6ab3bbc | met on the frozen RTL; the fixed RTL misses by 0.315 ns after the route ECO's resizing (W4) |
| pclk 50 MHz, asynchronous | setup and hold pass in every corner (pclk path group) | W3, 6ab3bbc | met |
| Scan shift 25 MHz, 8 chains | 8 chains of 1,400 and 1,401 flops shift in `make scan-shift`; shift setup +3.698 ns, hold +0.069 ns (ff) | W3, 6ab3bbc | met |
| Hold at ff | +0.069 ns in both modes | W3, 6ab3bbc | met |
| Uncertainty 375 ps setup, 50 ps hold | in both SDCs, `sdc` passes | W3, 6ab3bbc | set |
| Port budgets (4.4 / 5.0 / 11 ns) | `sdc`, `constrained` and port skew pass; port registers within 0.214 ns of the mean clock arrival | W3, 6ab3bbc | met |
| Outline 4:1 at 46% starting utilization | 4,580.48 x 1,145.12 um, frozen; the fixed RTL fills 46.22% of the core | S2 | met (frozen) |
| Insertion delay at most 4.0 ns | `clk_px` 3.355 ns at slow, 1.351 at fast, 1.963 at typical (skew 0.475, 0.236, 0.308); `pclk` 1.398 ns | W3, 6ab3bbc | met |
| Clock slew 150 ps at typical | 100.2 ps | W3, 6ab3bbc | met |
| Signals met1 to met4, grid met4 and met5 | `routing` passes with met4 as the top signal layer | W3, 6ab3bbc | met |
| Static IR drop 2% per rail at 3 mW per SRAM | 1.53% (27.5 mV) on VDD and 1.51% on VSS at 149 mW, fed only at the ten met5 strap ends of each rail | G5 on W3's layout | met |
| Slew and capacitance limits | 8 slew and 2 capacitance pins over at ss (W3); the route ECO now upsizes their drivers, none over at 1.5 ns on the flow's extraction (R2) | W3, R2 | open until a sign-off run |
| Antenna rules | 17 nets over, each into an SRAM input pin | W3, 6ab3bbc | open |
| Clock gates on the fragment table and lanes | 9 and 4 gates, each with its own branch of the tree | W3 | met |
| About 38,000 cells (an estimate) | 71,779 synthesized cells with `RENAME_ENTRIES` 16 | S2 | plan corrected to the measured count |
| Coverage of the RTL by the bench | lines 99.87%, branches 99.41% | M4, 894ec5e | met |
| No control output unknown after reset (four-state, Icarus) | none unknown, `make fourstate` on the committed RTL | S2 | met |
| Mutants | 29 of 30 caught, control 17 of 20 (survivors 30, 91, 92, 94) | M4, 0476cb2 | met, with 4 survivors |

The run records are in [runs/](runs/), each with its reports and pictures, and the last whole
run's figures are in `runs/signoff.csv`. The open items stand in `signoff/pending`:

- Antennas: W3 left 17 nets, each a long met4 run into a fragment macro's write-port pin.
  A buffer beside every SRAM input at placement clears those pins (G5), but its stubs
  overflowed the global router at the north macros' outer edge. G6 found the cause (the
  router blocks the GCell that holds the north pins when the top edge is 0.8 um above a
  GCell boundary) and an offset of 0.575 um that frees it. Neither is in the flow yet,
  because the stage's second route and diodes have not been judged.
- Timing of the fixed RTL: the join unit's closing search (the closing map into
  `joiner.close_low`) stays 0.315 ns short at ss after the route ECO's resizing (W4).
- Route ECO: on W4 its reroute stopped on a pin without an access point (DRT-1231) and,
  rerouted with its neighbours, stayed at 1,432 violations.
- Electrical: 8 slew and 2 capacitance pins at ss in W3. The route ECO's upsizing (R2) has
  not yet been through a sign-off run.
- Throughput: a line of one long previous run and 254 teeth, under 128 runs that split the
  long run and 127 that touch every second tooth, costs 256 cycles by the count but takes
  about 379, because the window holds eight previous runs and the line buffer gives one
  read a cycle (design review N1).
- Close latency: when the join unit refuses its early closes (too few free IDs or rename
  entries, or a held rename entry whose survivor is not yet continued), a shape that closes
  alone leaves after 24 cycles when the last word makes more than four events (N3, M4).
- Four mutants survive (M4). Three delay a merge by one cycle only where the matcher waits
  on a read, and one removes the reset of a register that is always written before it is
  read; none is proved.
- The area-limit revision's ECO runs end to end on W3's database (E1), but its routed
  setup, electrical and antenna checks do not pass yet.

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
| `make route` | detailed routing, extraction of both corners, and fill; with `ROUTE_ECO_EDITS=1`, also gate resizing for slew, capacitance and setup on the extracted wires with detailed routing of the changed nets (where the router finds a pin without an access point, the changed cells beside it are undone and the route runs again) and diodes for the nets still over the antenna rule, with the placed cells locked. The edits are off by default, because their reroute stops on pins without an access point (R3, W5) |
| `make gds` | the GDS, streamed with KLayout |
| `make handoff` | LEF, netlist, and Liberty and SPEF for each corner, each corner in its own session, and the SDC of each mode |
| `make signoff` | the layout from a clean checkout to GDS, the hand-off views, the whole `signoff` run with `--record` (figures to `runs/signoff.csv`), and the project's own checks below; then the area-limit revision by ECO on the routed base, its views, its `signoff` run and its own checks |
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

`make signoff` was run from a clean checkout for W2. With eight threads its stages took
2 h 34 min up to the sign-off verdict (63 minutes of it in detailed routing and 40 in the
`signoff` run) and about 8 minutes more for the project's own checks. The run stopped three
times on a stage that the committed scripts then fixed, and was started again from that stage,
so its clock time was longer (runs/w2_signoff.rst). W3 went on in the same folder from the
global route and took 191 minutes to the end of the own checks, 70 of them in detailed
routing, 46 in the route ECO and 38 in the `signoff` run. From a clean checkout, expect
about 3 h 30 min at eight threads.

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
