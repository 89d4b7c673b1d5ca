W8: the whole flow on S5's RTL
==============================

W8 is ``make signoff NUM_CORES=8`` from an empty build folder in a clean clone of cd0021d
(S5's RTL, the first form of the route ECO's retry), on a machine shared with R5 and the
trials of the route ECO's new steps. The stages up to detailed routing ran once. The route
ECO then ran with its edits off, as that commit's default still had them, and the sign-off
command was run on that database in a copy of the build folder (W8a below). The route ECO's
stage was then run again in the clone with the scripts of later commits; every earlier
stage kept its database, because their inputs did not change.

Stages to detailed routing
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 74,435 cells, 2,408,011 um2, 46.46% of the frozen core (S3 in W5: 73,279)
   * - placement and its repair (09:35 to 09:51)
     - WNS -6.38 ns before repair, -0.39 ns (TNS -68.3) after (W5: -0.44, TNS -200.9)
   * - tree and its repair
     - setup +0.01 ns, hold +0.05 ns (placement estimates)
   * - global route (``5_1``), 56 min
     - WNS -4.57 ns before the first repair; 4,835 diodes in four rounds (W5: 5,836), and no
       net over the antenna rule after them; WNS -1.24 ns, TNS -11.0 ns after the second
       route (W5: -1.33, TNS -38.7)
   * - repair after the diodes (``5_2``)
     - WNS +0.10 ns on estimates (W5: -0.36); hold -0.23 ns at 19 endpoints, all on
       ``joiner.op_*`` from ``joiner.d_*``, which the second route's repair left and no later
       stage repairs
   * - detailed route (``5_3``), 53 min
     - 0 violations; 133 nets over the antenna rule; ``#stdCellPinNoAp = 4``

Synthesis to GDS with the edits off took 2 h 26 min (09:33 to 11:59).

W8a: sign-off with the route ECO's edits off
--------------------------------------------

``signoff run signoff/contour_tracer.toml -j 6`` on that database, in a copy of the build
folder (40 min)::

   SIGNOFF FAIL contour_tracer-base (not signed off): 25 passed; failed: clocks, record;
   open: antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults

* slack: setup at ss -0.451 ns at 44 endpoints (W5: -0.705 at 58), worst
  ``matcher.ev_exclude[112]`` to ``joiner.close_high[1]``, the added IDs' search and its
  compare. Hold -0.172 ns at ff at 17 endpoints, ``joiner.d_xe[7]`` to ``joiner.op_xe[7]``.
* clocks: port skew at ss 0.586 ns against 0.5 (``comparator.lane_group[3]`` at 3.66 ns,
  mean 3.074; 144 of 383 port registers over). Lanes 0 and 3 arrive 0.6 ns after lanes 1
  and 2. Their gates hang on an express chain that runs 2,150 um along the north edge, and
  the routed net of one of its inverters carries 0.38 pF where the tree builder counted
  about 0.12 pF, so the next inverter takes 0.78 ns.
* antenna: 133 nets, with the diode rounds off.
* record: the figures moved from W5's (setup -0.451 against -0.705, excepted endpoints
  6,475 against 6,521).
* drc, lvs, equiv, rtl, gatesim, coverage, mutants (30 of 30, control 17 of 20, the same
  survivors 91, 92 and 94), crossings, electrical, ir (1.57% and 1.56%) and the rest pass.
  Power 157.8 mW.

The route ECO
-------------

The stage ran again at 032b39d, which adds to the stage the retry of R5, the hold delay
cells, the move of late lane gates and the edits on by default. Its log showed, in order:

* the gates of lanes 0 and 3 moved onto the clock net of the nearest gate that is not late
  (232 um and 64 um), and seven tree cells left without a load removed;
* 3 drivers upsized, 24 hold delay cells (worst hold after them +0.08 ns on the flow's
  extraction), 139 cells resized;
* setup repair on the flow's extraction from -0.449 ns to +0.022 ns (worst endpoint
  ``joiner.close_high``);
* 430 nets to route again; one pin without access in the trial route
  (``joiner.present_prev[75]``, RESET_B), whose net was cleared; the timing route ended with
  0 violations;
* antenna round 1: 135 nets to 10 (206 diodes); round 2: 10 nets to 1 (14 diodes);
  round 3 had placed 1 diode.

The machine stopped during round 3, and the build folder was lost with it. Nothing after
that point ran: no GDS, no sign-off of the edited database, and no port skew figure after
the gates' move. W9 runs the same commit again from an empty build folder.
