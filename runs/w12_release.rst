W12: make signoff from an empty build folder at 5ffe1fa
=======================================================

W12 is the first release run. It builds commit 5ffe1fa in a clean clone with an empty build
folder and runs ``make signoff NUM_CORES=8`` once, from synthesis to both revisions'
sign-off. The machine that ran it was shut down at about 08:10, while the area-limit
revision's ``signoff`` run was in progress, so W12 gives the base's verdicts and the
revision's ECO but no verdict on the revision and no total time. Its build folder and logs
went with that machine; the figures below were read off the logs while the run went on.
W13 runs the same command at the same commit on a new machine (``w13_release.rst``). The
clone sat beside the project's folder, so the ``lock`` check compared the locked limits in
the run itself. The RTL is S5's (5a8f3d8), the base's scripts are those of W11, and no other
layout run shared the machine. Short bench simulations of up to four threads ran beside the
first hour.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and floorplan
     - 02:57 to 02:59
     - 74,435 cells in the flow's report, 74,426 by ``signoff``'s count
   * - placement and its repair
     - to 03:15
     - WNS -0.39 ns after repair, hold +0.10 ns (estimates)
   * - clock tree and its repair
     - to 03:21
     -
   * - global route (``5_1``) and repair after the diodes (``5_2``)
     - 03:21 to 04:20
     - no GCell over capacity; 4,835 diodes (3,801, 772, 211 and 51 in four rounds)
   * - detailed route (``5_3``)
     - 04:20 to 04:58
     - 0 violations; setup -0.449 ns, hold -0.159 ns, 133 nets over the antenna rule
   * - route ECO (``5_4``), three passes
     - 04:58 to 06:30
     - setup -0.046, -0.009 and -0.004 ns after the passes, hold +0.082 ns, 0 slew,
       capacitance and antenna
   * - clock skew stage (``5_5``)
     - 06:30 to about 06:43
     - five ``clkbuf_2`` for seven ``close_high`` registers; setup +0.036 ns, hold +0.069 ns
   * - final stage and GDS
     - to 06:45
     -

Every stage's database is equal byte for byte to the one that W9 (up to detailed routing),
W10 (route ECO) and W11 (clock skew and final stages) built from the same inputs, and the
extracted SPEF files differ only in their ``*DATE`` line. The GDS differs from W11's in 3,192
bytes, all of them in the dates of its library and structure headers. The layout picture and
the congestion picture, drawn again from W12's ``6_final.odb`` and ``5_1_global_route.odb``,
are equal to ``w11_routed.png`` and ``w9_congestion.png``:

.. image:: w11_routed.png

.. image:: w9_congestion.png

``congestion_map.tcl`` on ``5_1_global_route.odb``::

   PASS congestion_map: 0 GCells over capacity, worst met1 10/10 (100%) at x 2094.2 y 3.5 um

Sign-off of the base
--------------------

The base lane (06:45 to 07:29). ``signoff run signoff/contour_tracer.toml -j 7 --record``
(06:50 to 07:23)::

   SIGNOFF PASS contour_tracer-base: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

* ``lock`` passes (2 of 2), ``slack`` 45 of 45, ``electrical`` 19 of 19, ``antenna`` (0
  nets), ``clocks`` 16 of 16 (port skew of ``clk_px`` 0.182 ns, clock slew 105 ps at tt),
  ``ir`` (1.567% on VDD and 1.553% on VSS, 28.2 mV, at 157.57 mW), ``drc`` (3 of 3, 32 min),
  ``lvs`` (11 of 11), ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage`` (99.87% of
  lines, 99.42% of branches), ``mutants`` (30 of 30; control 17 of 20, survivors 91, 92 and
  94), ``crossings``, ``goals`` (4 of 4) and the rest.
* Figures: 74,426 synthesized cells, 872,080 um2 of standard cells, 5,723,700 um of wire,
  16 pixels a cycle and 23 cycles of close latency on the bench. ``runs/signoff.csv`` came
  out unchanged.
* ``slack`` notes that paths through the SRAMs are estimates, because their timing views are
  typical only.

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
     - +3.604
     - ``runs_by_line`` SRAM ``dout1[11]`` to ``matcher.slot_null[5]``
     - +0.169
     - ``joiner.op_prev_xe[10]`` to ``fragment_table.prev_xe_1[10]``
   * - func, ff
     - +4.309
     - ``runs_by_line`` SRAM ``dout1[11]`` to ``matcher.slot_null[5]``
     - +0.065
     - ``joiner.close_flag[205]`` to ``joiner.close_high[9]`` (scan input)
   * - shift, ss
     - +3.596
     - ``rst_px_n`` to the diode ``ANTENNA_3338``
     - +0.364
     - ``joiner.op_prev_xe[10]`` to ``fragment_table.prev_xe_1[10]``
   * - shift, tt
     - +7.675
     - ``rst_px_n`` to the diode ``ANTENNA_3338``
     - +0.169
     - ``joiner.op_prev_xe[10]`` to ``fragment_table.prev_xe_1[10]``
   * - shift, ff
     - +9.448
     - ``rst_px_n`` to the diode ``ANTENNA_3338``
     - +0.065
     - ``joiner.close_flag[205]`` to ``joiner.close_high[9]`` (scan input)

The functional mode's figures equal W11's. The shift mode's setup row gives the ``setup``
item of the ``slack`` check, +3.596 ns at a diode on the reset net, where W11's record gave
+3.551 ns at ``matcher.ev_prev_xs[3]``. This record first read that as a change in the
command. W15's report lists both items on the same layout, and +3.551 ns is the
``recovery`` item (``rst_px_n`` to the register's ``RESET_B``), which W10's and W11's records
had taken into their setup column (``w15_release.rst``).

Own checks of the base, all passing (``8 passed, 0 failed``):

* ``make handoff``: LEF, netlist, Liberty and SPEF at slow, fast and typical (each corner in
  a session of its own), and the SDC of each mode.
* ``make check-floorplan``: starting utilization 46.46%, 50.5% after placement, chains
  balanced (1,451 flops each).
* ``make fourstate``: ``FOURSTATE PASS: 3085 checks, every control output known``.
* ``make scan-shift``: ``PASS scan_shift: 8 of 8 chains in 82 s``.
  ``make scan-shift-case`` sees the cut chain fail as it must.
* ``make clock-tree``: ``clk_px`` 3.949 / 2.995 ns at slow (skew 0.954), 1.612 / 1.180 at
  fast; ``pclk`` 1.158 / 1.081 ns at slow. ``make clock-tree-case`` fails on the slow root as
  it must.

The area-limit revision
-----------------------

The revision lane started beside the base lane at 06:45.

* ``make eco`` (06:45 to 07:38): the patched RTL synthesized, and ``eco/area_limit.tcl`` on
  the base's ``6_final.odb`` reported 60 cells added, no base cell moved and 138 nets
  rerouted, as in W11.
* ``make eco-handoff`` (07:38 to 07:43) passed.
* ``make eco-signoff-run`` started at 07:43 and had not ended when the machine was shut down.
  ``make eco-checks`` did not start.

The revision therefore has no verdict in W12. Its last verdict at the same layout inputs is
W11's (``w11_signoff.rst``): SIGNOFF PASS, 29 passed, and SIGNOFF PASS with ``--release``,
30 passed.

The release bars
----------------

``signoff run signoff/contour_tracer.toml --release -j 7`` on the base, in its own output
folder, from 07:30 to 08:04 beside the revision lane::

   SIGNOFF PASS contour_tracer-base: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

``record`` passes there with 17 of 17 figures. The revision's ``--release`` run did not
start before the shutdown.

Time
----

Synthesis to the base's GDS took 3 h 48 min (02:57 to 06:45) and the base lane 44 min after
it. The revision lane had reached its ``signoff`` run 58 minutes after the GDS; with W11's
times for that run and the revision's own checks (about 40 minutes), ``make signoff`` would
have ended at about 08:25, some 5 h 30 min after it started. That is an estimate, since the
run did not end.

What this run does not show
---------------------------

The rows of ``signoff/pending`` are the project's own and not keyed to a check of the
command, so its verdict does not show them. They stand at the release: the throughput case
N1 and the late close behind a refused early close (N3 C), both measured by
``make review-cases``, and the three surviving mutants.
