W20: make signoff at e59075c, stopped in global routing
=======================================================

W20 ran ``make signoff NUM_CORES=8`` in a clean clone of e59075c with an empty build folder,
from 06:16. Its layout inputs are those of the current tree: against W19 (3e259e7) they add
the area give-back and the tail item's mends of S7. Synthesis gave 2,383,809 um2, 46.00% of
the frozen core.

The run was stopped at 09:42, in the global routing stage, after its incremental global
route had run for 89 minutes without an end. It gave no verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - W20
     - W19 (3e259e7)
   * - placement and its repair (``3_6``), to 06:29
     - WNS -0.76 ns, TNS -647 ns
     - WNS -0.75 ns, TNS -687 ns
   * - clock tree (``4_2``), to 06:37
     - WNS -0.08 ns, TNS -0.25 ns, hold +0.05 ns
     - WNS -0.21 ns, TNS -6.1 ns
   * - first global route (``5_1``)
     - overflow 673, WNS -3.79 ns; after repair -0.208 ns, TNS -45.8 ns
     -
   * - second global route (``5_1``)
     - overflow 515, WNS -2.82 ns, TNS -197 ns
     -
   * - global route and repair (``5_2``)
     - not reached
     - WNS -0.59 ns, overflow 0

Cause
-----

The congestion report of the second global route (``reports/5_1_congestion.rpt``) holds 421
GCells over capacity. Of their 447 edges of overflow, 334 lie in GCells without capacity,
along the west edges of the two macro rows where the central channel opens (x 1,700 to
1,900 um, y 300 to 450 and 700 to 850). Fifteen nets cross them, each from logic west of the
macros or from the channel's first cells to the matcher and fragment table further east in
the channel, five of them clock-tree nets. The rest lies in the channel's mouth itself and in the
outer channels near the west macros.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_021827_ net:_022014_ net:_022116_ ... net:net5986
           comment: capacity:18 usage:21 overflow:3
           bbox = (1738.8000, 634.8000) - (1745.7000, 641.7000) on Layer -

The placement picture of ``3_6`` shows cells packed up to the macros' west edges and into the
channel's first 100 um, where the west macros' read ports and every net between the west
units and the channel meet. After ``repair_design`` added 353 buffers on the second global
route, ``global_route -end_incremental`` kept rerouting nets in the overflowed GCells and did
not end. W19's placement looked the same in its picture, and its global routing ended with
no overflow, so a small change in placement was enough to tip the mouth over.

.. image:: w20_placed.png

The picture is W20's ``3_6`` database, coloured by unit as in the README.

Run G8 keeps the channel's mouth free of cells and gives no overflow at either global route.
