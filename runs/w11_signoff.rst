W11: useful skew for the last 7 ps, and make signoff
====================================================

W11 adds the clock skew stage (``5_5_clock_skew``, a47036f) after W10's route ECO and runs
``make signoff NUM_CORES=8`` at 7492541, whose ``signoff/pending`` no longer holds the slack
row. The RTL is S5's (5a8f3d8).

How it ran
----------

The run used a clean clone whose build folder was a hard-linked copy of W10's up to the
route ECO (W10's stages up to detailed routing are W9's). The stages' stamps hold the hashes
of their inputs, so ``make route`` redid only the new stage and the final stage (00:18 to
00:31), and ``make signoff`` then streamed the GDS and ran the two lanes from 00:35. W11 is
therefore not a run from an empty build folder.

The clock skew stage
--------------------

On W10's route ECO database and its last extraction (setup -0.004 ns on the stage's own
extraction, -0.007 ns by sign-off), seven of the join unit's ``close_high`` registers missed
setup by less than the 30 ps margin, each with over 0.7 ns of setup slack after its output
and over 0.6 ns of hold slack at its data pin:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at D (ns)
     - Setup after Q (ns)
     - Hold at D (ns)
   * - ``joiner.close_high[8]``
     - -0.004
     - 1.157
     - 0.720
   * - ``joiner.close_high[14]``
     - -0.001
     - 1.252
     - 0.678
   * - ``joiner.close_high[1]``
     - 0.004
     - 0.713
     - 0.724
   * - ``joiner.close_high[10]``
     - 0.009
     - 1.086
     - 0.654
   * - ``joiner.close_high[9]``
     - 0.010
     - 1.651
     - 0.707
   * - ``joiner.close_high[13]``
     - 0.015
     - 1.397
     - 0.624
   * - ``joiner.close_high[12]``
     - 0.016
     - 1.631
     - 0.643

Five ``clkbuf_2`` cells (``skew_buffer_1`` to ``_5``), one for each of the five leaf nets
that clock them, now drive those registers' clock pins. Ten nets were routed again (0
violations after the route), two of the five leaf nets inside their old global routes (the
other three came out of the global route with their old guides), and no net broke the
antenna rule. On the stage's new extraction: setup +0.036 ns, hold +0.069 ns, no slew or
capacitance pin over.

.. image:: w11_routed.png

The routed layout (``6_final.odb``), coloured by unit as in the README. Global routing is
W9's, so W9's congestion picture (``w9_congestion.png``) stands for it.

Sign-off of the base
--------------------

The base lane (00:34 to 01:17). ``signoff run signoff/contour_tracer.toml -j 7 --record``
(00:40 to 01:12)::

   SIGNOFF PASS contour_tracer-base: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

* slack passes, 45 of 45: ``setup/func/ss_100C_1v60: 0.029603 ns (at least 0),
  matcher.ev_exclude[147]$_DFFE_PP_/Q to joiner.close_high[11]$_DFF_PN0_/D``; hold at ff
  +0.065 ns (``joiner.close_flag[205]`` to ``joiner.close_high[9]``'s scan input, one of the
  delayed registers; +0.083 ns in W10).
* electrical (19 of 19), antenna, clocks (16 of 16: port skew 0.182 ns, clock slew 105 ps),
  ir (1.567% on VDD, 1.553% on VSS, 28.2 mV at 157.57 mW), drc, lvs, equiv, rtl, gatesim,
  bench, coverage (99.87% of lines, 99.42% of branches), mutants (30 of 30; control 17 of
  20, survivors 91, 92 and 94), crossings, routing and the rest pass. 74,426 synthesized
  cells by the command's count, 872,080 um2 of standard cells, 5,723,707 um of wire.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func, ss
     - +0.030
     - ``matcher.ev_exclude[147]`` to ``joiner.close_high[11]``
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
     - +0.065
     - ``joiner.close_flag[205]`` to ``joiner.close_high[9]``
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
     - +0.065
     - ``joiner.close_flag[205]`` to ``joiner.close_high[9]``

The three functional rows of ``signoff/pending`` (N1, N3 C and the mutant survivors) are not
keyed to a check of the command and do not show in its verdict. They remain misses of the
design and its bench.

Own checks of the base:

* ``make check-floorplan``: starting utilization 46.46%, 50.5% after placement.
* ``make fourstate``: ``FOURSTATE PASS: 3085 checks, every control output known``.
* ``make clock-tree``: ``clk_px`` 3.949 / 2.995 ns at slow (skew 0.954), 2.357 / 1.733 at
  typical, 1.612 / 1.180 at fast; ``pclk`` 1.158 / 1.081 ns at slow. The skew buffers
  delay registers that were among the early ones, so the extremes are W10's.
  ``make clock-tree-case`` fails on the slow root as it must.
* ``make scan-shift`` failed in the lane: ``FAIL scan_shift: missing chain report
  build/flow/reports/scan_chains.txt``. The chain report is written by the scan stitching
  stage (``3_2_scan_chains``), and the hard-linked build folder had been given an empty
  ``reports/`` so that no report of W10 would be overwritten in place. With W10's report
  copied in (the stage's inputs are unchanged, and W9's and W10's reports are equal),
  ``make scan-shift`` gave ``SCAN PASS: 8 of 8 chains shift at their lengths over 1707
  cycles``. In the lane ``make scan-shift-case`` had passed, because the damaged netlist's
  check also failed on the missing report: the case's test now wants the cut chain's own
  failure (a830e0b), and run again it gave ``FAIL scan_shift: chains 3 failed, 1 of 8
  chains do not shift at their lengths``.

The area-limit revision
-----------------------

The revision's lane (00:34 to 02:09), beside the base's and, from 01:20, beside the base's
release run. ``eco/area_limit.tcl`` on W11's routed base (00:34 to 01:26):
``Cells added: 60, base cells moved: 0``, ``Nets rerouted: 138``, 0 routing violations,
and 7 new nets over the antenna rule after the reroute, then 3, 1 and 0 after three rounds.
The six new flops went to the same leaves and chain places as in W9 and W10.

``signoff run signoff/contour_tracer.toml -D variant=eco -j 8 --record`` (01:31 to
02:06)::

   SIGNOFF PASS contour_tracer-eco: 29 passed; not applicable: lock, rebuilt, levels,
   faults, record

* slack: setup +0.0296 ns at ss (the base's worst path), hold +0.053 ns at ff
  (``fragment_table.rec_push_data[254]`` to ``fragment_table.forward_1[243]``'s scan
  input).
* frozen passes against the base's routed database (outline, pins, pin order, placement and
  clock tree: 0 changes); goals pass, with ``eco_cells=60`` against at most 300.
* electrical, antenna, drc, lvs, equiv, rtl, gatesim, bench, coverage (99.88% of lines,
  99.43% of branches), mutants (control 17 of 20), crossings, clocks, ir (1.567%) and the
  rest pass. 74,127 synthesized cells by the command's count, 872,755 um2 of standard
  cells, 157.6 mW.

Own checks of the revision (``eco-checks``, 4 of 4 passing): ``SCAN PASS: 8 of 8 chains
shift at their lengths over 1713 cycles``; ``FOURSTATE PASS: 3085 checks, every control
output known``; clock tree ``clk_px`` 3.949 / 2.995 ns at slow, ``pclk`` 1.182 / 1.082 ns;
starting utilization 46.42%, 52.8% after the ECO (at most 55%).

``make signoff`` ended ``Base lane: 7 passed, 1 failed`` (the scan shift step, above),
``Revision lane: 4 passed, 0 failed``, ``Step gds passed, wall time 93 min``.

The release bars
----------------

``signoff run signoff/contour_tracer.toml --release -j 7`` on the base, with its own
``--out`` (01:20 to 01:52)::

   SIGNOFF PASS contour_tracer-base: 29 passed; not applicable: lock, frozen, rebuilt,
   levels, faults

``record`` passes there (17 of 17 figures within 2% of ``runs/signoff.csv``). ``lock`` is
not applicable in a clone outside the project's folder; ``signoff run ... --only lock`` in
the project's folder passes (2 of 2).

``signoff run signoff/contour_tracer.toml -D variant=eco -D eco=build/eco --release -j 10``
on the revision, with its own ``--out`` (02:07 to 02:42, beside the end of the revision's
own checks)::

   SIGNOFF PASS contour_tracer-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Under the release bars both revisions pass. The release is still not made: W11 is not a
run from an empty build folder, and the functional rows of ``signoff/pending`` stand.
