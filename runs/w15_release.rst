W15: the stages after the detailed route, with the route ECO on the shared session procedures
============================================================================================

W15 runs ``make signoff NUM_CORES=8`` at 635527b on W14's machine, in a clean clone whose
build folder is a copy of W14's. W14 had built that folder from empty at 5ffe1fa up to the
route ECO's first pass. Commit 635527b changes one layout input, the route ECO stage, whose
script now sources ``eco_sessions.tcl`` in place of its own copy of the same procedures. Make
compares the stages' inputs by content, so it kept W14's databases up to the detailed route
and ran the route ECO, the clock skew stage, the final stage, the GDS and both sign-off lanes.
W15 is therefore not a run from an empty build folder, and it cannot give release 1.0.
It started at 21:06, and no other layout run shared the machine.

Route ECO on the shared procedures
----------------------------------

The first pass wrote the same three databases as W14's first pass, which ran the old script
on the same detailed route. Their SHA-256 sums are equal:

.. code-block:: text

   6cd7e3436660b7c41709eb59e76a8b088b3d02ddc260ce4a856a43ed38851498  5_4_pass1_timing.odb
   6e268fb7425a9bcf8d4e39b67a74ffaa1fe91114cc2240834bbf1569e10e3465  5_4_pass1_antennas1.odb
   111847d6bca0a643f46952afa69724418dc654f1f3617e00bc2586bc8e65ee87  5_4_pass1_antennas2.odb

The second and third passes were compared with W12's figures only, since no database of
theirs was kept before. Every figure is equal to W12's:

.. list-table::
   :header-rows: 1

   * - Stage
     - W15 time
     - W12 time
     - W15 figure
   * - route ECO, first check and pass 1 (``5_4``)
     - 21:06 to 22:25 (79 min)
     - 92 min for all three passes
     - 163 cells resized, 430 nets routed again, diode rounds 135, 4 and 0 nets; setup
       -0.046 ns, hold +0.082 ns
   * - route ECO, pass 2
     - 22:25 to 23:13 (48 min)
     -
     - 24 cells resized, 85 nets, one diode round (1, 0); setup -0.009 ns
   * - route ECO, pass 3
     - 23:13 to 23:53 (40 min)
     -
     - 3 cells resized, 31 nets, one diode round (1, 0); setup -0.004 ns, hold +0.082 ns,
       0 slew, capacitance and antenna
   * - clock skew stage (``5_5``)
     - 23:53 to 00:18 (25 min)
     - about 13 min
     - five ``clkbuf_2`` for seven ``close_high`` registers; setup +0.036 ns, hold
       +0.069 ns
   * - final stage and GDS
     - to 00:19
     - 2 min
     - 341,792 filler cells

Each diode round of the route ECO took about 20 minutes here, whatever the number of nets,
so the five rounds took 100 of its 167 minutes. The layout picture drawn from W15's
``6_final.odb`` by ``make picture`` is equal byte for byte to ``w11_routed.png``.

.. image:: w11_routed.png

The sums of the later databases are kept for a run from an empty build folder to compare:

.. code-block:: text

   17764931b7871075a3e5f325c5f330fa0f376d03c337bfda94ca1319cc554a83  5_4_route_eco.odb
   fd38be90182fd7fb95e500239f57bc7f4ceabab430200a520be576781a39bf79  5_5_clock_skew.odb
   81d8da9bf451a596f263facb87f2b21baa7582cd495830ae0e2a404ce5fa6f84  6_final.odb

Detailed route at three threads
-------------------------------

Beside W15, the detailed route stage ran again on W14's ``5_2_global_repair.odb`` at three
threads in a scratch folder::

   make NUM_CORES=3 -o build/flow/5_2_global_repair.odb build/flow/5_3_detail_route.odb

   [INFO DRT-0267] cpu time = 08:04:19, elapsed time = 02:45:00
   Routing violations left: 0

Its database is equal byte for byte to W14's, which was routed at eight threads
(``5ebeb278...`` in both). The detailed router's result therefore does not depend on the
thread count, at least between three and eight. The other stages were not tried at another
thread count.

Sign-off of the base
--------------------

The base lane ran from 00:19 to 01:43 (W12: 44 min). Its ``signoff`` run (00:29 to 01:27, at
seven jobs) read the bench as committed at 635527b, which is W12's::

   PASS  lvs          11 of 11 items passed, 2319 s
   PASS  drc          3 of 3 items passed, 3465 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_pixels_per_cycle=16 bench_close_latency_cycles=23 synth_cells=74426
   ... power_mw=157.57 period_ns=12.5 setup_slack_ns=0.029603 hold_slack_ns=0.065014
   SIGNOFF PASS contour_tracer-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure and every worst path of the slack table equals W12's. The project's own checks
passed too (``8 passed, 0 failed``): the floorplan at 46.46% starting and 50.5% placed
utilization with chains of 1,451 flops, ``FOURSTATE PASS: 3085 checks``, eight chains
shifting in 145 s, the clock tree at 3.949 ns (slow), 2.357 (typical) and 1.612 (fast) for
``clk_px``, and both damaged designs failing as they must.

The shift mode's reading
------------------------

W12's record says that the command's reading of the shift mode changed between W11 and W12,
because W11's record gave +3.551 ns at ``matcher.ev_prev_xs[3]`` and W12's +3.596 ns at the
diode ``ANTENNA_3338``. W15's report gives both, as two items of the ``slack`` check::

   recovery/shift/ss_100C_1v60 | 3.5515 ns (at least 0), rst_px_n to matcher.ev_prev_xs[3]$_DFFE_PN0P_/RESET_B
   setup/shift/ss_100C_1v60    | 3.5964 ns (at least 0), rst_px_n to ANTENNA_3338/DIODE

The command did not change its reading. W10's and W11's records took the recovery item into
their setup column, and W12's took the setup item. Both figures pass.

The revision's lane
-------------------

The revision's lane ran beside the base lane from 00:19 to about 02:55 (156 min). ``make
eco`` took 00:19 to 01:53 and reported ``Cells added: 60, base cells moved: 0``. Its
``signoff`` run (02:01 to 02:49) read the revision's bench as committed at 635527b::

   PASS  frozen       6 of 6 items passed, 579 s
   PASS  lvs          11 of 11 items passed, 1728 s
   PASS  drc          3 of 3 items passed, 2889 s
   figures: bench_pixels_per_cycle=16 bench_close_latency_cycles=23 synth_cells=74127 ...
   ... power_mw=157.62 period_ns=12.5 setup_slack_ns=0.029603 hold_slack_ns=0.05262
   SIGNOFF PASS contour_tracer-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The revision's own checks passed (``4 passed, 0 failed``): eight chains shifting in 111 s,
``FOURSTATE PASS: 3085 checks``, ``clk_px`` at 3.949 ns and ``pclk`` at 1.182 ns at slow,
46.42% starting utilization and chains of 1,451 to 1,457 flops. ``make signoff`` ended with::

   Base lane: 8 passed, 0 failed
   Revision lane: 4 passed, 0 failed
   Step gds passed, wall time 349 min

The 349 min count from 21:06, with W14's databases up to the detailed route already built.
``signoff run --release`` was not run on either variant in W15.

Time
----

On this machine the route ECO took 167 minutes (W12: 92), the clock skew stage 25 (W12: 13)
and the base lane 84 (W12: 44). With W14's times up to the detailed route (4 h 01 min), a run
from an empty build folder reaches the GDS after about 7 h 15 min here, against 3 h 48 min on
W12's machine, and the revision's lane adds about 2 h 36 min, about 9 h 50 min in all. A session here cannot
hold it.

What this run does not show
---------------------------

W15 does not start from an empty build folder, so it does not give the one-run verdict that
release 1.0 needs, although both revisions pass in it. Its verdicts were reached on the bench
of W12, not on M6's.

Release bars on W15's build
---------------------------

A later session judged W15's build folder again, from a clean clone of a later commit whose
RTL, bench and layout inputs are those of 871469f, so that the bench now holds M6's cases.
The first base run with ``--release``, at 000b571, failed one check::

   FAIL  record       16 of 17 items passed, 0 s
           fail bench_close_latency_cycles: 24, recorded as 23 (within 0.46)
   SIGNOFF FAIL contour_tracer-base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

M6 had moved the bench's close latency from 23 to 24 cycles, but ``runs/signoff.csv`` still
held W12's figure, because a bench run without ``--record`` does not write it. The bench was
then run with ``--only bench --record`` for each variant, which renewed that figure alone
(24 for both), and a560792 commits the file. At a560792, ``--release`` passes on both
variants::

   signoff run signoff/contour_tracer.toml --release -j 4
   PASS  mutants      2 of 2 items passed, 2203 s
   PASS  drc          3 of 3 items passed, 3765 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS contour_tracer-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/contour_tracer.toml -D variant=eco -D eco=build/eco --release -j 4
   PASS  frozen       6 of 6 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 2973 s
   PASS  drc          3 of 3 items passed, 4094 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS contour_tracer-eco: 31 passed; not applicable: rebuilt, levels, faults

Both read ``bench_close_latency_cycles=24`` and catch 30 of 30 mutants, 20 of 20 in control
logic. The revision's coverage is 99.875% of lines (1,602 of 1,604) and 99.429% of branches
(522 of 525), and its ECO figures are W15's (60 cells added, none moved, 341 nets rerouted).
Every timing, power and IR figure equals W15's.

The revision's first ``--release`` run at a560792 was killed by the kernel's out-of-memory
killer after 17 minutes (``Out of memory: Killed process ... (python3) ... anon-rss:10830768kB``),
while both variants' ``signoff`` runs and a global route of another build shared the 47 GB
machine. It gave no verdict and was run again, alone beside a detailed route, to the verdict
above. In W15's ``make signoff`` the two lanes' ``signoff`` runs did not overlap: the base's
ended at 01:27 and the revision's began at 02:01.
