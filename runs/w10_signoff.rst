W10: the route ECO in passes, and make signoff in two lanes
===========================================================

W10 takes W9's build folder up to detailed routing and redoes everything after it with the
route ECO of 7858118 (R6's fix: changed nets routed again inside their old global routes,
diode rounds in sessions of their own, a new extraction after each pass) and the two-lane
``make signoff`` of a9b9d92, at ffed4e3 (``signoff/pending`` without the antenna and
electrical rows). The RTL is S5's (5a8f3d8), as in W9.

How it ran
----------

The run used a clean clone whose build folder was a hard-linked copy of W9's, with every
database from the route ECO on removed. The stages' stamps hold the hashes of their inputs,
which had not changed up to detailed routing, so ``make route NUM_CORES=8`` redid only the
route ECO and the final stage (21:49 to 23:17), and ``make signoff NUM_CORES=8`` then
streamed the GDS and ran the two lanes side by side from 23:19. W10 is therefore not a run
from an empty build folder: its stages up to detailed routing are W9's, which repeated W8
exactly.

The route ECO
-------------

``5_4_route_eco`` (83 minutes), in sessions of its own for each step; figures on the
route ECO's own extraction of both corners (OpenRCX, one corner a session), which read
W9's database as sign-off did (R6):

.. list-table::
   :header-rows: 1

   * - Step
     - Edits
     - Setup (ss)
     - Hold (ff)
     - Slew / capacitance pins over
     - Antenna nets
   * - detailed route
     -
     - -0.449
     - -0.159
     - 0 / 0
     - 133
   * - pass 1
     - lanes 0 and 3's clock gates moved, 7 tree cells removed; 3 drivers upsized, 149
       cells resized for setup, 24 hold delay cells; 430 nets routed again (3 clock nets),
       108 of the 380 with unchanged pins inside their old guides; 2 diode rounds
       (135 to 4 to 0 nets, 209 diodes)
     - -0.046
     - 0.082
     - 0 / 0
     - 0
   * - pass 2
     - 1 driver upsized, 25 cells resized; 85 nets routed again, 23 inside their old
       guides; 1 diode round (1 net, 1 diode)
     - -0.009
     - 0.082
     - 0 / 0
     - 0
   * - pass 3
     - 3 cells resized; 31 nets routed again, 3 inside their old guides; 1 diode round
       (1 net, 3 diodes)
     - -0.004
     - 0.082
     - 0 / 0
     - 0

Every route ended with 0 violations; the trial route of pass 1 found one pin without an
access point (``joiner.present_prev[75]`` RESET_B) and cleared its net, as in W9. The
passes stop after three, so the stage ended 4 ps short at ``joiner.close_high[8]`` and
``[14]``, from the matcher's ``ev_exclude`` registers. Pass 3's resizing found only three
cells to change: flops, clock cells and the cells on reset and scan-enable nets keep their
size on the routed database.

Two what-if trials on the final database, in OpenSTA with its extracted parasitics and no
routing, looked at the flops on those paths: the capture flops as sdfrtp_4 leave the slack
at -0.004 ns (their setup time does not change); the launch flop ``ev_exclude[147]`` as
sedfxtp_2 gives -0.003 ns, and the next launch flop, ``ev_exclude[132]``, as sedfxtp_2
makes it -0.153 ns, and as sedfxtp_4 ``ev_exclude[147]`` makes it -0.312 ns. Flop sizes
are not the way to the last picoseconds.

.. image:: w10_routed.png

The routed layout (``6_final.odb``), coloured by unit as in the README. Global routing is
W9's (same database), so W9's congestion picture (``w9_congestion.png``) stands for it.

Sign-off of the base
--------------------

The base lane of ``make signoff`` (``handoff signoff-run check-floorplan fourstate
scan-shift scan-shift-case clock-tree clock-tree-case``, 23:19 to 23:58, all 8 steps
passing as make steps). ``signoff run signoff/contour_tracer.toml -j 7 --record`` (23:23 to
23:52)::

   SIGNOFF OPEN contour_tracer-base (not signed off): 27 passed; open: slack; not
   applicable: lock, frozen, rebuilt, levels, faults, record

* slack (open under its pending row): ``setup/func/ss_100C_1v60: -0.007281 ns (at least 0),
  matcher.ev_exclude[147]$_DFFE_PP_/Q to joiner.close_high[8]$_DFF_PN0_/D; 2 of 28889
  endpoints miss, by 0.01084 ns in all``. The other 44 items pass: setup at tt +3.603 and
  ff +4.309 ns, shift setup +3.552 ns at ss, hold +0.083 ns at ff in both modes.
* electrical passes (19 of 19): no slew or capacitance pin over at any corner.
* antenna passes: no net over the rule.
* clocks passes (16 of 16): port skew 0.182 ns, clock slew 105 ps, skew 0.924 ns.
* ir passes: 1.567% (28.2 mV) of drop at 157.55 mW, fed at the ten met5 strap ends of each
  rail.
* drc, lvs, equiv, rtl, gatesim, bench, coverage (99.87% of lines, 99.42% of branches),
  mutants (30 of 30; control 17 of 20, survivors 91, 92 and 94), crossings, routing and the
  rest pass. 74,426 synthesized cells by the command's count, 872,055 um2 of standard cells,
  52.8% of the core after placement, 5,723,625 um of wire.

Worst paths of each mode and corner, from the sign-off run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func, ss
     - -0.007
     - ``matcher.ev_exclude[147]`` to ``joiner.close_high[8]``
     - +0.364
     - ``joiner.op_prev_xe[10]`` to ``fragment_table.prev_xe_1[10]``
   * - func, tt
     - +3.603
     - ``runs_by_line`` SRAM to ``matcher.slot_null[5]``
     - +0.169
     - ``joiner.op_prev_xe[10]`` to ``fragment_table.prev_xe_1[10]``
   * - func, ff
     - +4.309
     - ``runs_by_line`` SRAM to ``matcher.slot_null[5]``
     - +0.083
     - ``joiner.close_release_id[3][5]`` to ``joiner.close_release_id[4][5]``
   * - shift, ss
     - +3.551
     - ``rst_px_n`` to ``matcher.ev_prev_xs[3]``
     - +0.364
     - ``joiner.op_prev_xe[10]`` to ``fragment_table.prev_xe_1[10]``
   * - shift, tt
     - +7.660
     - ``rst_px_n`` to ``matcher.ev_prev_xs[3]``
     - +0.169
     - ``joiner.op_prev_xe[10]`` to ``fragment_table.prev_xe_1[10]``
   * - shift, ff
     - +9.417
     - ``rst_px_n`` to ``matcher.ev_prev_xs[3]``
     - +0.083
     - ``joiner.close_release_id[3][5]`` to ``joiner.close_release_id[4][5]``

The three functional rows of ``signoff/pending`` (N1, N3 C and the mutant survivors) are
not keyed to a check of the command and do not show in its verdict; they stay open as
misses of the design and its bench, and the base is not signed off.

Own checks of the base:

* ``make check-floorplan``: starting utilization 46.46%, 50.5% after placement (at most 55%).
* ``make fourstate``: ``FOURSTATE PASS: 3085 checks, every control output known``.
* ``make scan-shift``: ``SCAN PASS: 8 of 8 chains shift at their lengths over 1707
  cycles``; ``make scan-shift-case`` fails on the cut chain as it must.
* ``make clock-tree``: ``clk_px`` 3.949 / 2.995 ns at slow (skew 0.954), 2.357 / 1.733 at
  typical, 1.612 / 1.180 at fast; ``pclk`` 1.158 / 1.081 ns at slow. The latest ``clk_px``
  sinks are 51 ps inside the 4.0 ns limit. ``make clock-tree-case`` fails on the slow root as
  it must.

A last stage with pin swaps (trial, not kept)
---------------------------------------------

A stage after the route ECO was tried on W10's route ECO database, in a third clone built
the same way: one session of setup repair with pin swaps as well as gate sizes (the flops,
clock cells and the cells on reset and scan-enable nets held, as in the route ECO), the
changed nets routed again, diode rounds, and a new extraction. The repair estimated
+0.057 ns after resizing two cells and swapping the inputs of four; on the extraction of
the routed result setup read -0.025 ns, with the worst path moved to one through a chain
of wire buffers. A second trial that also kept the swapped nets' old global routes (16 of
its 17 rerouted nets came out of the global route with their old guides anyway) read the
same -0.025 ns. The repair's estimate of the nets that it edits is what misleads it here,
not the reroute, so the stage was not committed, and W10's database stands.

The area-limit revision
-----------------------

The revision's lane of ``make signoff`` (``eco eco-handoff eco-signoff-run eco-checks``,
from 23:19, with ``ECO_BASE`` at a hard link of the base's final database). The patched
RTL's synthesis was W9's (its inputs had not changed). ``eco/area_limit.tcl`` on W10's
routed base (23:19 to 23:53):

* the six new flops on the nearest leaves of their own clocks, each after the matching
  ``enable`` flop in its chain, as in W9;
* ``Cells added: 60, base cells moved: 0``; ``Nets rerouted: 138``; 0 routing violations;
* antenna: 7 new nets over the rule after the reroute, then 1 and 0 after two rounds.

``signoff run signoff/contour_tracer.toml -D variant=eco -j 8 --record`` (23:57 to
00:28)::

   SIGNOFF OPEN contour_tracer-eco (not signed off): 28 passed; open: slack; not
   applicable: lock, rebuilt, levels, faults, record

* slack: the base's miss, unchanged (-0.007281 ns at ``joiner.close_high[8]``, 2 of 28,901
  endpoints). Hold +0.052 ns.
* frozen passes (6 of 6) against the base's routed database, with the six new flops under
  ``except``; goals pass (5 of 5), with ``eco_cells=60`` against at most 300.
* electrical, antenna, drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants, crossings,
  clocks, ir and the rest pass. 74,127 synthesized cells by the command's count, 872,740 um2
  of standard cells, 157.6 mW.

Own checks of the revision (``eco-checks``, 4 of 4 passing):

* ``make eco-scan-shift``: ``SCAN PASS: 8 of 8 chains shift at their lengths over 1713
  cycles``.
* ``make eco-fourstate``: ``FOURSTATE PASS: 3085 checks, every control output known``.
* ``make eco-clock-tree``: ``clk_px`` 3.949 / 2.995 ns at slow, as in the base; ``pclk``
  1.180 / 1.082 ns at slow, 0.687 at typical, 0.474 at fast.
* ``make eco-check-floorplan``: starting utilization 46.42%, 52.8% (at most 55%).

``make signoff`` ended ``Base lane: 8 passed, 0 failed``, ``Revision lane: 4 passed, 0
failed``, ``Step gds passed, wall time 72 min``: the GDS and both lanes took 72 minutes,
where W9's steps one after another took about 100 after the GDS. ``signoff run --release``
was started on the base and stopped after 20 minutes, unfinished, to leave the machine to
W11; it has no result here.
