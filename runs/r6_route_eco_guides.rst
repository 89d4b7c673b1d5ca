R6: the route ECO's lost setup, traced on W9's database
======================================================

W9's route ECO took setup at ss from -0.451 ns (W8a, before its edits) to -0.727 ns, and
left two capacitance and six slew pins over their limits at ss. This record gives the
cause, a trial of the fix on W9's databases, and the antenna net that its diode rounds left.
Everything here ran in scratch folders on the databases of W9 (build inputs of 91a4601),
with OpenROAD at 8 threads unless stated; the scratch scripts are not part of the
repository. The fix is in the route ECO of the commit that adds this record (7858118),
and W10 is its first run.

Where the setup went
--------------------

The routed length of every net was read from ``5_3_detail_route.odb`` (before the route
ECO) and ``5_4_route_eco.odb`` (after it). 2,481 nets changed length; the median changed by
0.4%, but 22 came out at more than twice their length, all of them nets of cells that the
ECO had resized or of the clock gates that it moved:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, after the ECO
     - Before (um)
     - After (um)
     - Half-perimeter of its pins (um)
   * - ``_029831_``
     - ``_089017_``, nand3_2 to nand3_4
     - 263.7
     - 910.3
     - 271.1
   * - ``_030007_``
     - ``_089203_``, nor2_2 to nor2_4
     - 268.2
     - 706.6
     - 267.7
   * - ``_030829_``
     - ``_090072_``, nand2_2 to nand2_4
     - 264.7
     - 643.9
     - 268.8
   * - ``_030089_``
     - ``_089290_``, a21oi_2 to a21oi_4
     - 153.8
     - 419.1
     - 144.4

The detour comes from the global route. The guides that the ECO's incremental global route
stored for ``_029831_`` add up to 1,566 um, against 351 um in the guides that the net had
from the second global route (``5_2_global_repair.odb``), and the detailed router follows
its guides. The incremental route sees the join unit's GCells full of routed wires and
sends the rerouted net round them. The ECO's own timing check ran before that reroute, on
estimates of the resized nets, and read +0.022 ns.

Trial: the old guides back
--------------------------

On W9's ``5_4_route_eco.odb``, the 144 nets whose pins were the same cells' pins as before
the ECO but whose guides the ECO had changed got their guides from
``5_3_detail_route.odb`` back, lost their wires and were routed again (``route_with_retry``
of the flow's scripts):

* detailed route: 0 violations, 5 min 23 s;
* the 144 nets: 41,604.5 um before, 38,591.6 um after (38,078.3 um in
  ``5_3_detail_route.odb``); ``_029831_`` 286.1 um.

Both corners were then extracted as the route ECO does (OpenRCX with the kit's maximum and
minimum rules, one corner a session) and timed with the flow's views and SDC, both corners
in one session:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (ss)
     - TNS
     - Hold (ff)
     - Slew / capacitance pins over
   * - W9's ``5_4_route_eco.odb``
     - -0.72
     - -24.28
     - 0.08
     - 6 / 2
   * - trial
     - -0.05
     - -0.23
     - 0.08
     - 0 / 0

On W9's database the same script reads what sign-off read (-0.727 ns, and the same eight
pins), so it serves to judge the trial. The trial's worst path runs from
``matcher.ev_exclude[134]`` to ``joiner.close_high[8]``, with an a221oi_2 at 1.22 ns of
slew on it: one more resizing on the new extraction is what it needs.

The antenna net
---------------

The one net over the rule after W9's route ECO is ``_044134_`` (met2, ratio 481 against 400
at ``_106598_/C``). W9's third diode round reported one diode inserted, but it went to
``_044494_``; ``_044134_`` has no diode in the final database. The round ran in the ECO's
own session, after the ECO had removed seven clock tree cells and their nets and had
rerouted.

On the trial database, in a new session, ``repair_antennas -iterations 1 -allow_congestion``
put ``ANTENNA_5057`` beside ``_106598_`` on ``_044134_``, and after a route (4 threads,
0 violations) ``check_antennas`` found no net over the rule. One case does not show what
in the ECO's session misled the repair; the fix runs each diode round in a session of its
own on the saved database.

What changes in the route ECO
-----------------------------

* Nets whose pins are the same cells' pins as before an edit are routed again inside the
  guides that they had; nets that gained or lost a pin (a delay cell, a moved clock gate)
  keep the new global route.
* Each diode round reads the saved database in a session of its own.
* After the changed nets and the diodes are routed, both corners are extracted again, and
  another pass of edits runs while setup, hold, slew or capacitance is missed, three
  passes at most.
