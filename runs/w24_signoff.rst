W24: make signoff at 3e179c9, with the padded placement and the 700 um join unit region
======================================================================================

W24 ran ``make signoff NUM_CORES=8`` in a clean clone of 3e179c9 with an empty build folder,
from 00:14, beside W23 until 01:17 and beside C11 from 01:02 to 01:20. Its RTL and the
revision's patch are those of ba1c928, which carry every repair since release 1.0 that the
tree holds. The stages up to the global repair ran at four threads and detailed routing at
eight, as the Makefile pins them. Synthesis gave 2,407,099 um2, as in C8 and W22.

.. list-table::
   :header-rows: 1

   * - Stage, end
     - W24
     - W22 (ba1c928, no padding, 600 um region)
   * - placement repair (``3_6``), 00:36
     - -1.08 ns, TNS -968, hold +0.11 ns
     - -0.51 ns, TNS -272
   * - clock tree (``4_2``), 00:50
     - -0.15 ns, TNS -5.32, hold +0.05 ns, 52% utilization
     - -0.17 ns, TNS -2.88
   * - first global route (``5_1``), 01:55
     - 0 over at both routes (7.47 m of wire); -4.70 ns before the first repair, -2.08 ns
       before the second, -0.28 ns after it; -2.58 ns, TNS -32.3, hold +0.07 ns at the end,
       after 3,745 + 673 + 143 + 20 + 8 diodes
     - 385 over at the first route; repair stalled
   * - first global repair (``5_2``), 02:03
     - -0.54 ns, TNS -13.6, hold +0.07 ns, 53% utilization; 32 nets over the antenna rule on
       the global routes
     - not reached

The placement and clock tree stages repeat G12 D's figures. The end of ``5_1`` reads -2.58 ns
for the same reason as G11 E's -2.74: the diode rounds' incremental reroutes detour nets of
the closing search, which the global repair then mends. After the global repair the 20 worst
endpoints are the join unit's closing search (``close_high``, ``close_low``, ``next_close``),
worst ``joiner.close_high[2]`` at -0.54 ns, on a path from the tail item's list
(``matcher.ev_exclude[198]``) whose capture clock arrives 0.48 ns before its launch clock::

   joiner.close_high[2]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   14.31   14.84   -0.54 (VIOLATED)
   joiner.close_high[10]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)  14.49   15.02   -0.53 (VIOLATED)
   joiner.close_high[8]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   14.48   14.96   -0.48 (VIOLATED)

.. image:: w24_congestion.png

The map is the first global route stage's database: no GCell over capacity, with the join
unit's region and the run queue the fullest. The same script on the global repair's database
counts 6,324 GCells over, mostly inside the join unit's region, although no route of the
stage reported overflow. The global repair rerouted the nets of the 1,400 cells that it
resized or added incrementally; the section below gives the cause and the change that
followed.

.. image:: w24_placed.png

The picture is the first global repair's database, coloured by unit.

Detailed routing
----------------

The first detailed route started at 02:03 at eight threads, with only short scratch jobs
beside it from 02:37. The router's violation counts and times after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time of the pass
   * - 1
     - 98,563
     - 14 min 15 s
   * - 2
     - 62,175
     - 13 min 51 s
   * - 3
     - 57,862
     - 14 min 47 s
   * - 4
     - 19,974
     - 19 min 7 s
   * - 5
     - 9,429
     - 9 min 32 s
   * - 6
     - 5,866
     - 7 min 8 s
   * - 7
     - 3,752
     - 4 min 30 s
   * - 8
     - 3,042
     - 4 min 28 s
   * - 9
     - 2,672
     - 9 min 19 s

The tenth pass was at 2,340 when the run was stopped at 03:55. G11 D had 127,173, 90,333,
86,644 and 38,200 after the first four passes, and W9 73,872 after its first. The router's
report after the sixth pass lists 5,866 violations: 4,235 shorts and 1,614 spacing
violations, 3,933 of them on met1 and 1,748 on met2. Of them 5,548 lie in x
1,000 to 1,750 um and y 250 to 1,000 um, the join unit's region and the matcher west of it.

That is where the global repair's guides read over capacity (6,324 GCells, above). A fresh
global route of the global repair's database, with the same reserves, by a scratch script
at four threads, took 74 s and left no overflow (7.63 m of wire), and the map of its guides
counts no GCell over. The global repair had begun its incremental reroutes from the
database's guides in a session of its own, without a route of the other nets in that
session. 2b8359b makes the stage route afresh first, repair with incremental reroutes in the
same session, and place diodes last. The detailed route was stopped, and ``make signoff
NUM_CORES=8`` went on in the same build folder at 2b8359b from 03:56: the changed stage and
every stage after it run again, and every stage before it is kept, since their inputs are
unchanged.

Second global repair and detailed route
---------------------------------------

The global repair at 2b8359b routed afresh without overflow in 2 min 55 s, after 17 extra
iterations (7.60 m of wire), read
-1.34 ns (TNS -39.6) on that route, and its repair reached -0.97 ns after ``repair_design``
and -0.33 ns at the end of ``repair_timing``. Its antenna repair then placed 1,575, 187, 24,
21 and 10 diodes, after which no net is over the rule, and the stage ended at 04:18 with::

   Design area 2761032 um^2 53% utilization.
   worst slack max -1.38
   worst slack min 0.06
   tns max -50.30

The diodes' incremental reroutes detoured nets of the closing search, as the first stage's
did (-2.58 ns at its end): the worst path, ``joiner.close_low[4]`` to ``joiner.close_high[3]``,
now drives 0.349 pF through ``wire1850`` (``buf_6``, 0.89 ns). The first global repair had
repaired after the first stage's diodes; this one places diodes after its repair, and
nothing after them repairs these nets before the route ECO, which only resizes gates.

The second detailed route started at 04:18 at eight threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time of the pass
   * - 1
     - 89,725
     - 17 min 5 s
   * - 2
     - 50,761
     - 16 min
   * - 3
     - 46,961
     - 15 min

The fourth pass had reached 50% with 38,746 violations at 05:18, when the machine was shut
down and the run ended with it; the stage saved no database. The three passes ran 9% to 19%
below the first detailed route's counts, so the guides that the first global repair left over
capacity explain only a small part of the router's work. Not run: the rest of the detailed
route, the route ECO, the clock skew stage, extraction, the GDS, the hand-off views, the
revision's patch and ECO, and ``signoff`` on either revision. Run W25 follows.
