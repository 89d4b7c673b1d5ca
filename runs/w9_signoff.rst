W9: the route ECO's edits, from an empty build folder
=====================================================

W9 builds commit 032b39d (S5's RTL, and the route ECO with its trial routes, hold delay
cells, the move of late lane clock gates and the edits on by default) in a clean clone with
an empty build folder, on a new machine with no other run beside it for its first stages.
It runs the steps of ``make signoff`` as separate makes with ``NUM_CORES=8``, so that the
base's sign-off and the revision's ECO, which both start from the base's routed database,
could run side by side:

* ``make gds`` (synthesis to the base's GDS), with ``make eco-synth`` beside its placement;
* after the GDS, the base's steps (``handoff signoff-run check-floorplan fourstate
  scan-shift scan-shift-case clock-tree clock-tree-case``, ``NUM_CORES=7``, which only sets
  the sign-off command's jobs and the views' threads) beside the revision's (``eco
  eco-handoff eco-signoff-run eco-checks``, ``NUM_CORES=8``), each step run even after one
  fails, as ``make signoff`` does.

The route ECO stopped once, at the end, on its own placement check (below). The fix
(91a4601) changes only ``route_eco.tcl``, so the stage ran again from the detailed route's
database and every earlier stage kept its database, since their inputs' hashes did not
change. The run's build inputs are therefore those of 91a4601.

Every stage up to detailed routing gave the same figures as W8 (same inputs, same thread
count): the flow repeats exactly.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis (14:05)
     - 74,435 cells, 2,408,011 um2, 46.46% of the frozen core
   * - SRAM input buffers (``3_4_sram_inputs``)
     - 441
   * - placement and its repair (14:08 to 14:20)
     - WNS -0.39 ns, TNS -68.3 ns after repair
   * - tree and its repair (to 14:32)
     - setup +0.01 ns, hold +0.05 ns (placement estimates)
   * - global route (``5_1``), 14:36 to 15:29
     - WNS -4.57 ns before the first repair; both routes with no overflow (35.02% and
       35.09% of the tracks used); 4,835 diodes in four rounds (1,993 nets over the rule
       before them, none after); WNS -1.24 ns, TNS -11.0 ns after the second route
   * - repair after the diodes (``5_2``)
     - WNS +0.10 ns on estimates; hold -0.23 ns at ``joiner.op_*`` from ``joiner.d_*``,
       which no stage before the route ECO repairs
   * - detailed route (``5_3``), 15:35 to 16:21
     - 73,872 violations after the first pass, 0 after the last; 133 nets over the antenna
       rule; four standard-cell pins without an access point (``#stdCellPinNoAp = 4``)

.. image:: w9_congestion.png

The congestion picture is of the first global route (``5_1_global_route.odb``, drawn by
``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py``): no GCell is over
capacity. The fullest GCells are the join unit, the matcher and the run queue west of the
fragment rows, and the accumulator's channel between the rows.

The route ECO
-------------

``5_4_route_eco`` on the extracted wires of both corners, with the edits on:

* Before edits: setup -0.45 ns (TNS -11.46), hold -0.16 ns on the flow's extraction.
* The lane clock gates' registers: lanes 0 and 3 at 3.808 and 3.819 ns, lanes 1 and 2 at
  3.205 and 3.190, all ``clk_px`` registers at 3.224 on average. The gates of lanes 0 and 3
  moved onto the clock nets of lanes 1 and 2 (232 um and 64 um away), and the seven tree
  cells that were left without a load were removed.
* Three drivers upsized for slew and capacitance; setup repair resized 149 cells, to a
  worst slack of +0.022 ns on the flow's extraction (``joiner.close_high[8]``).
* Hold: 23 delay cells in the first round and 1 in the second; worst hold +0.08 ns.
* 163 changed cells legalized with the rest locked (largest move 19 um); 430 nets to route
  again, 3 of them clock nets. The trial route found one pin without access
  (``joiner.present_prev[75]`` RESET_B), whose net was cleared; the route then ended with
  0 violations.
* Antennas: 135 nets, then 10 after round 1 (206 diodes), 1 after round 2 (14 diodes), and
  still 1 after round 3, which stops the rounds: ``_044134_`` at ``_104866_/A``, met2
  side-area ratio 481 against 400, a net of nine loads on which the repair reports that it
  cannot add a diode (GRT-0243).

The first pass of this stage (at 032b39d) stopped after the last round on its final
placement check::

   [WARNING DPL-0011] Padding check failed (1).
    hold_delay_57307
   [ERROR DPL-0033] detailed placement checks failed.

Each changed cell is given one clear site on either side for its own legalization, so that
no neighbour's pin loses its access points. The padding stayed set, and a diode that a
later round legalized beside a delay cell then broke it, though the router had no
violation there. 91a4601 clears the padding once the changed cells are legalized; a test on
the placed database showed the check failing with padding set on 20,000 cells and passing
once it was cleared. The second pass repeated the first's figures above, and ended at
19:11 with no routing violation and the one antenna net.

.. image:: w9_routed.png

The routed layout (``5_4_route_eco.odb``), coloured by unit as in the README.

Sign-off of the base
--------------------

``signoff run signoff/contour_tracer.toml -j 7 --record`` on the final database (19:21 to
19:59), with the ``signoff/pending`` rows of 91a4601, whose texts still gave W5's figures::

   SIGNOFF FAIL contour_tracer-base (not signed off): 25 passed; failed: electrical; open:
   antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults, record


* slack: ``setup/func/ss_100C_1v60: -0.72684 ns, joiner.map_high[3]$_DFF_PN0_/Q to
  joiner.close_high[5]$_DFF_PN0_/D; 41 of 28889 endpoints miss, by 24.42 ns in all``
  (open under its pending row). Every other setup and hold item passes.
* electrical (failed): ``slew/func/ss_100C_1v60: 6 pins over; worst _089209_/B1 1.63 ns (at
  most 1.5)``; ``capacitance/func/ss_100C_1v60: 2 pins over; worst _089203_/Y 169.1 fF (at
  most 154.7), _089755_/Y 53.98 fF (at most 50.36)``, and the same in the shift mode. tt and
  ff pass.
* antenna: ``1 nets break an antenna rule: _044134_ on met2 at _106598_/C (ratio 481.28, at
  most 400.00)`` (open under its pending row).
* clocks passes, 16 of 16: the port skew that failed in W8a is within its limit.
* design, size, bench (16 of 16), structure, coverage, crossings, equiv, placement, grid,
  macros, parasitics, corners, gatesim (24 of 24), power, exceptions, constrained, sdc,
  routing, ir, mutants, rtl, lvs (11 of 11), drc (3 of 3, 38 min) and goals pass; lock is
  not applicable in the clean clone, which has no locked limits beside it. The drop with the feed at the met5 strap ends is 28.2 mV
  (1.57%) on ``VDD`` and 28.0 mV (1.55%) on ``VSS`` (``ir/VDD.log``, ``ir/VSS.log``).
  Mutants: 30 of 30 caught with 1 more proved equivalent, control 17 of 20, with the same
  survivors 91, 92 and 94 (``rtl/join_unit.sv`` lines 572, 718 and 674 of S5's RTL).

Why the route ECO lost setup
----------------------------

Before the route ECO the worst setup on the same database was -0.451 ns at sign-off (W8a)
and -0.45 ns on the flow's extraction, so the two extractions agree. The route ECO's
resizing then read +0.022 ns on the flow's extraction, but sign-off reads -0.727 ns after
its reroute. The worst path now runs through two cells that the ECO resized, and their nets
grew in the reroute (total capacitance in the flow's slow SPEF before the ECO, and in the
hand-off's slow SPEF after it):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, resized
     - Before (fF)
     - After (fF)
   * - ``_029831_``
     - ``_089017_``, nand3_2 to nand3_4, moved 5.5 um
     - 56.1
     - 184.4
   * - ``_030007_``
     - ``_089203_``, nor2_2 to nor2_4, moved 2.3 um
     - 58.8
     - 157.8
   * - ``_030529_``
     - ``_089755_``, nor2_1
     - 31.9
     - 42.7

Each net whose pins moved has its wires destroyed and is routed again through the join
unit's GCells, which the congestion picture shows full, and some came back two to three
times as long. The stage checks timing and the electrical limits only before that reroute,
so it kept a result that it had not measured. The next step is to extract again after the
reroute and repeat the repair and the route of what changed until the slack holds, and to
resize in place where the new cell's pins lie on the old wires, so that fewer nets are
routed again.

Worst paths of each mode and corner, from the sign-off timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, the asynchronous group left out):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns), path
     - Worst hold (ns), path
   * - func, ss
     - -0.727, ``joiner.map_high[3]`` to ``joiner.close_high[5]``
     - +0.363, ``joiner.op_prev_xe[10]`` to ``fragment_table.prev_xe_1[10]``
   * - func, tt
     - +3.597, line-buffer macro to ``matcher.slot_null[5]``
     - +0.168, as at ss
   * - func, ff
     - +4.305, line-buffer macro to ``matcher.slot_null[5]``
     - +0.082, as at ss
   * - shift, ss
     - +3.564, ``rst_px_n`` to ``matcher.ev_prev_xs[3]``
     - +0.363, as in func
   * - shift, tt
     - +7.662, as at ss
     - +0.168, as in func
   * - shift, ff
     - +9.417, as at ss
     - +0.082, as in func

The figures went to ``runs/signoff.csv`` (``--record``): power 157.55 mW, setup -0.727 ns,
hold +0.082 ns, 74,426 synthesized cells by the command's count (the flow's synthesis report
gives 74,435), 871,939 um2 of standard cells, 5,726,330 um of wire, 64,036 timed endpoints.

Own checks of the base
----------------------

After the ``signoff`` run (each step is its own make):

* ``make check-floorplan``: ``starting utilization 46.46% of 2408011 um2 synthesized (46%
  within 0.5)``, ``utilization 50.5% (at most 55%)``, chains balanced (1,451 flops each),
  every scan flop on exactly one chain; passed.
* ``make fourstate``: passed.
* ``make scan-shift``: ``PASS scan_shift: 8 of 8 chains in 90 s``; and its damaged case
  fails as it must (``chains 3 failed, 1 of 8 chains do not shift at their lengths``).
* ``make clock-tree`` (each corner in a session of its own, on the hand-off SPEF):

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``clk_px`` latest / earliest / skew (ns)
       - ``pclk`` latest / earliest / skew (ns)
     * - slow
       - 3.953 / 3.000 / 0.953
       - 1.157 / 1.082 / 0.076
     * - typical
       - 2.359 / 1.736 / 0.623
       - 0.673 / 0.625 / 0.048
     * - fast
       - 1.613 / 1.182 / 0.431
       - 0.465 / 0.431 / 0.035

  The latest ``clk_px`` sinks are the join unit's ``op_prev_xe`` and ``op_xe`` registers
  (3.953 ns), 47 ps inside the 4.0 ns limit; W5 had 3.374 ns and a skew of 0.450. These are
  the registers whose hold from ``joiner.d_*`` missed after the repair following the diodes
  (5_2), which their late clock explains. The clock tree's damaged case fails as it must.

The base's steps counted ``7 passed, 1 failed, wall time 51 min``; the failed step is the
``signoff`` run.

The area-limit revision
-----------------------

``make eco-synth`` ran beside the base's placement (the patched RTL synthesizes to 2,405,685
um2 by the revision's floorplan check). ``eco/area_limit.tcl`` then ran on W9's routed base
(19:20 to 20:22):

* six new flops (``ctrl_area_limit``, ``apb_hold_area_limit``, ``cfg_area_limit``, two
  bits each), each on the nearest existing leaf of its own clock and put into the chain
  after the matching ``enable`` flop;
* ``Cells added: 60, base cells moved: 0``, largest legalization move 27.3 um;
  ``Nets rerouted: 138``;
* antenna: 11 nets after the reroute (the base's 1 and 10 new), then 3, 1 and 0 after three
  rounds (20, 5 and 1 diodes), so the revision has no net over the rule;
* routing violations left: 0.

The first ``eco`` step of the run failed at once, and so did the two after it, because two
makes computed the base's stage stamps in the same folder at the same moment
(``mv: cannot stat 'build/flow/stamps/2_1_floorplan.new'``); no database was rebuilt. The
revision's layout was then made by ``eco-checks`` (its clock-tree step needs it), and
``eco-gds eco-signoff-run`` and ``eco-scan-shift eco-handoff`` ran afterwards with
``ECO_BASE`` set to a hard link of the base's final database, so that they computed no
stamp of the base. ``make signoff`` runs its steps one after another and does not meet this.

Sign-off of the revision, ``make eco-signoff-run NUM_CORES=6`` (20:24 to 21:01)::

   SIGNOFF FAIL contour_tracer-eco (not signed off): 26 passed; failed: antenna, electrical,
   record; open: slack; not applicable: lock, rebuilt, levels, faults

* frozen passes (6 of 6) against the base's routed database, and goals (5 of 5), with
  ``eco_cells=60`` against at most 300.
* slack and electrical: the base's misses, unchanged (setup -0.727 ns at 41 endpoints; the
  same 2 capacitance and 6 slew pins). Hold +0.053 ns.
* antenna: no net breaks the rule, and the check failed because the pending row for the
  base's one net then covered both revisions (``nothing fails under the pending row
  contour_tracer:antenna:nets: remove the row``). The row is now keyed to the base alone.
* record: ``runs/signoff.csv has no row for contour_tracer-eco``; the make step had no
  ``--record``. It has now, and the revision's figures will go to the file at its next run.
* bench, coverage, crossings, equiv, rtl, gatesim, mutants, lvs, drc, ir, clocks and the rest
  pass. Figures: 74,127 synthesized cells by the command's count, 872,630 um2 of standard
  cells, power 157.6 mW.

Own checks of the revision:

* ``make eco-fourstate``: ``FOURSTATE PASS: 3085 checks, every control output known``.
* ``make eco-clock-tree``: ``clk_px`` 3.953 / 3.000 ns (skew 0.953) at slow, as in the base;
  ``pclk`` 1.174 / 1.082 ns at slow, 0.683 at typical, 0.472 at fast.
* ``make eco-check-floorplan``: starting utilization 46.42%, utilization 52.8% (at most
  55%), chains balanced within 5% (1,451 to 1,457 flops).
* ``make eco-scan-shift``: ``SCAN PASS: 8 of 8 chains shift at their lengths over 1713
  cycles`` (chain 5 at 1,457).

Hand-off views
--------------

``make handoff`` and ``make eco-handoff`` wrote the LEF, the netlist, Liberty and SPEF for
slow, typical and fast, and the SDC of each mode, for each revision; the revision's folder
also holds its GDS. Each Liberty corner is written in a session of its own. As a check that
the fast view does not carry the slow corner's delays, the first ``cell_rise`` entry of
``rec_valid``'s clock-to-output arc reads 4.182 ns in the slow view, 2.383 ns in the typical
and 1.618 ns in the fast one (base).

The release bars
----------------

``signoff run signoff/contour_tracer.toml --release -j 7`` on the base, with its own
``--out`` (20:12 to 20:55)::

   SIGNOFF FAIL contour_tracer-base (not signed off): 26 passed; failed: antenna, slack,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars an open item fails: the antenna and slack items that the pending rows
hold open in the ordinary run are failures here, with the same figures. The revision was not
run with ``--release``: there was no time left in the session for a third sign-off run, and
its ordinary run already fails.
