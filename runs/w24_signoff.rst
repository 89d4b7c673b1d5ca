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
   * - global repair (``5_2``), 02:03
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
stage reported overflow. The global repair reroutes the nets of the 1,400 cells that it
resized or added incrementally; why its guides read fuller was not found.

.. image:: w24_placed.png

The picture is the global repair's database, coloured by unit.

Detailed routing
----------------

The detailed route started at 02:03 at eight threads, with only short scratch jobs beside it from 02:37. The
router's violation counts and times after each pass:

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

G11 D had 127,173, 90,333, 86,644 and 38,200 after the same four passes, and W9 73,872 after
its first. The fifth pass was running when this record was written (03:15). Not run yet: the
rest of the detailed route, the route ECO, the clock skew stage, extraction, the GDS, the
hand-off views, the revision's patch and ECO, and ``signoff`` on either revision.
