# Contour tracer

`contour_tracer` is the defect contour tracer and shape extractor of one sensor channel of
the reticle-inspection image processor. It takes 16 pixels of test and reference image a
clock, marks defect pixels against four thresholds, joins them into 8-connected shapes line
by line, and sends each closed shape south as a 256-bit record (bounding box, area, first-
and second-order moments, perimeter steps, flags) on a 64-bit valid/ready stream. It is one
flat sky130hd block, a 4:1 strip between the comparator (north) and the report engine
(south), with nine SRAMs, clocked at 80 MHz, and configured over APB3 on its own clock.

![Routed layout, run W2](runs/w2_routed.png)

The picture is the routed database of run W2, with its cells coloured by unit: comparator
(blue), run encoder (cyan), run queue (green), matcher (light green), line buffer (olive),
join unit (orange), fragment table with its accumulator between the two rows of fragment
macros (red), record output (purple), registers (brown), and cells whose names carry no unit,
such as synthesized gates, buffers and repair cells (grey).

## Status

The design is **not signed off**. The last whole sign-off run (W2, commit fe67440, RTL of
25ca16f) was made by `make signoff` from a clean checkout. Its verdict is SIGNOFF FAIL: 24
checks pass (function, equivalence with the RTL and with the synthesized netlist, crossings,
clocks, placement, routing, the power grid, IR drop, DRC and LVS among them), five have
nothing to judge, antenna and electrical are open under their pending rows, and slack fails
on one setup endpoint that misses by 0.000126 ns and on five shift hold checks. The checks rtl
and clocks failed only because their rows from W1 had nothing left to cover, and those rows
are gone. The shift hold misses were on D inputs that carry no data in shift, and the shift
constraints of commit 92e56ab drop those checks. A second run of slack, clocks, rtl, sdc,
constrained and exceptions on the same layout then passed every item but the one setup
endpoint, which stays open. Each miss stands in `signoff/pending` with its figure.

| Target (requirements) | Measured | Run, commit | State |
|---|---|---|---|
| Sustained 16 pixels a clock | 16 pixels a cycle, `test=workload` (peak 245 cycles a line) | W2, fe67440 | met; lines at exactly 256 cycles overflow (A1) |
| Close latency at most 24 cycles | 21 cycles, `test=latency` | W2, fe67440 | met |
| clk_px 80 MHz at ss 1.60 V 100 C | routed, extracted: setup -0.000126 ns on 1 of 27,775 endpoints | W2, fe67440 | missed by 0.13 ps |
| pclk 50 MHz, asynchronous | setup +2.733 ns at ss, hold +0.108 ns at ff (pclk path group) | W2, fe67440 | met |
| Scan shift 25 MHz, 8 chains | 8 chains of 1,400 and 1,401 flops shift in `make scan-shift`; shift setup +3.994 ns, hold +0.071 ns (ff) | W2, 92e56ab shift constraints | met |
| Hold at ff | +0.071 ns in both modes | W2, 92e56ab shift constraints | met |
| Uncertainty 375 ps setup, 50 ps hold | in both SDCs, `sdc` passes | W2, fe67440 | set |
| Port budgets (4.4 / 5.0 / 11 ns) | `sdc`, `constrained` and port skew pass; port registers within 0.237 ns of the mean clock arrival | W2, fe67440 | met |
| Outline 4:1 at 46% starting utilization | 4,580.48 x 1,145.12 um, 46% of the synthesized netlist (`make check-floorplan`) | W2, fe67440 | met (frozen) |
| Insertion delay at most 4.0 ns | `clk_px` 3.368 ns at slow, 1.360 at fast, 1.974 at typical (skew 0.513, 0.260, 0.341); `pclk` 1.385 ns | W2, fe67440 | met |
| Clock slew 150 ps at typical | 99.9 ps | W2, fe67440 | met |
| Signals met1 to met4, grid met4 and met5 | `routing` passes with met4 as the top signal layer | W2, fe67440 | met |
| Static IR drop 2% per rail at 3 mW per SRAM | 0.18% (3.3 mV) at 148 mW, with 3 mW in each SRAM, fed over the met5 straps | W2, fe67440 | met |
| Clock gates on the fragment table and lanes | 9 and 4 gates, each with its own branch of the tree | W2 | met |
| About 38,000 cells | 71,379 synthesized cells with `RENAME_ENTRIES` 16 | W2, fe67440 | over by 1.88 times |
| Coverage of the RTL by the bench | lines 99.38%, branches 98.74% | W2, fe67440 | met |
| No control output unknown after reset (four-state, Icarus) | 3,085 checks, none unknown, `make fourstate` | W2, fe67440 | met |
| Mutants | 96.7% caught, control 80%, the 5 survivors of M2 | W2, fe67440 | met, with 5 survivors |

The run records are in [runs/](runs/), each with its reports and pictures, and the whole
run's figures are in `runs/signoff.csv`. The open items stand in `signoff/pending`:

- One setup endpoint at ss misses by 0.000126 ns. Resizing on the routed database took the
  extracted setup slack from -1.129 to +0.002 ns on the flow's own extraction (W2), and
  sign-off's extraction reads 0.13 ps less.
- 192 pins are over the slew limit and 37 over the capacitance limit at ss, and the fragment
  macros' `dout1` pins drive up to 62.67 fF against 27.56. The second global route lengthened
  these nets after the repair, and the routed database can only be resized, because
  buffering there needs global routes (RSZ-0074).
- 1,042 nets break an antenna rule. A round of diodes on the routed database restarted the
  detailed route (about an hour a round), so the nets are only reported. The next step is a
  repair on the global routing.
- The locked limits plan 76,000 cells, twice the requirements' about 38,000. Synthesis gives
  71,379 cells with the rename table at its smallest accepted size (16 entries), so the
  design is 1.88 times the requirements' estimate, although it passes the locked size bar.
- Five mutants survive (M2). By reading, each changes only cycle timing; none is proved.
- Lines that cost exactly 256 cycles by the specification's count overflow the run queue
  after 13 to 95 lines (M2, A1): the matcher spends two cycles on a line end and can run its
  four-run window empty. The workload, at up to 245 cycles a line, passes.

Icarus 13 hangs at time 0 on the join unit's `always_comb` blocks that call a function with
a local vector, because it puts the function's local variable in their sensitivity (a fault of
the simulator). `make fourstate` therefore simulates a build-folder copy of `join_unit.sv` with
`always @*` in place of `always_comb`; the committed RTL is unchanged.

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
| `make place` | global placement, scan stitching, high-fanout trees, repair and detailed placement |
| `make place-timing` | setup repair at placement, to judge RTL and floorplan |
| `make cts` | clock trees, then timing repair with the constraints read again |
| `make global-route` | global routing, repair of slew, capacitance, setup and hold on its estimates, a second global routing with its own repair, antenna diodes on the global routes, and a repair after the diodes in a session of its own |
| `make congestion-map` | a picture of the global routing, each GCell coloured by its fullest layer |
| `make route` | detailed routing, then on the routed wires gate resizing for setup with extracted parasitics and detailed routing of the changed nets, diodes for the nets still over the antenna rule with the placed cells locked, and fill |
| `make gds` | the GDS, streamed with KLayout |
| `make handoff` | LEF, netlist, and Liberty and SPEF for each corner, each corner in its own session, and the SDC of each mode |
| `make signoff` | the layout from a clean checkout to GDS, the hand-off views, the whole `signoff` run with `--record` (figures to `runs/signoff.csv`), and the project's own checks below |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (utilization, outline, keep-outs, pin sides, macro orientation, chains, layers) |
| `make fourstate` | a four-state Icarus run in which no control output may be unknown after reset |
| `make scan-shift` | flushes a pattern through every scan chain of the final netlist in Verilator |
| `make clock-tree` | insertion delay and skew of each clock at the slow, fast and typical corners, one corner a session, on the routed design with its extracted parasitics; fails over 4.0 ns |
| `make scan-shift-case`, `make clock-tree-case`, `make check-floorplan-cases` | run each check on a damaged design, where it must fail |
| `scripts/trace_compare.sh OLD [NEW]` | compares the workload's record stream of two RTL revisions cycle for cycle |
| `python3 model/make_cases.py` | writes the bench's cases in `tests/cases/` from the reference model |

`make signoff` was run from a clean checkout for W2. With eight threads its stages took
2 h 34 min up to the sign-off verdict (63 minutes of it in detailed routing and 40 in the
`signoff` run) and about 8 minutes more for the project's own checks. The run stopped three
times on a stage that the committed scripts then fixed, and was started again from that stage,
so its clock time was longer (runs/w2_signoff.rst).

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
