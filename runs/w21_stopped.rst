W21: make signoff at 9ec58c2, stopped in global routing
=======================================================

W21 ran ``make signoff NUM_CORES=8`` in a clean clone of 9ec58c2 with an empty build folder,
from 16:13. Its layout inputs add S8's tail item repairs to G8's floorplan. Synthesis gave
2,408,938 um2, 46.48% of the frozen core (bound 46.5%).

Two earlier starts were stopped by hand. One, at 938d952, was stopped in global routing once
the RTL had changed, after placement repair at -0.53 ns and the clock tree stage at -0.14 ns
(G8's figures). One, at dd35dfc, was stopped in placement repair after its first estimate gave
-7.85 ns on the tail item's list registers, whose checks 9ec58c2 then registered.

W21 was stopped at 17:10, in the repair after its first global route, and gave no verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - W21
     - G8 A (c2b7361)
   * - placement and its repair (``3_6``)
     - WNS -1.09 ns, TNS -1,511 ns (-7.86 ns before repair)
     - WNS -0.53 ns, TNS -174 ns
   * - clock tree (``4_2``)
     - WNS -0.61 ns, TNS -363 ns, hold +0.04 ns
     - WNS -0.14 ns
   * - first global route (``5_1``)
     - overflow 6,639 edges after 50 extra iterations (met1 2,946, met2 2,085, met3 1,308,
       met4 300), WNS -7.79 ns on the routed estimates
     - overflow 0 after 35 extra iterations

Worst paths
-----------

Read on the placed database (``3_6_repair_timing.odb``, estimated wires, ss corner), the
violating endpoints gather in four units: the run queue 1,818 (1,724 of them entry registers,
written from the run encoder), the join unit 509, the matcher 336 and the fragment table 109.
G8's placement had 177, 399, 108 and 73. The join unit's worst path starts at a low nibble of
the tail item's list (``matcher.ev_exclude[235]``), runs through the decode of fourteen
entries to 256 fragment bits, the choice between closing the listed fragments and closing the
others, and the closing search, and ends at ``joiner.close_high[10]`` (-1.09 ns). After the
clock tree the worst path ends at the item's rename-entry count
(``matcher.ev_entries_needed[3]``, -0.61 ns), from the run queue's line-end count through the
reach compares and the count of listed runs.

The picture of the placed database shows the join unit as one column between the matcher and
the fragment table, and the line buffer's kept runs spread between the line buffer macro and
the matcher.

.. image:: w21_placed.png

A trial that sent the two rename-entry counts apart and let the join unit choose, run to the
clock tree at four threads and not kept, gave -1.57 ns after placement repair and -0.73 ns after
the clock tree (W21: -1.09 and -0.61 ns), so the count alone does not explain the loss.

Two more trials, also not kept, sent the list as eight-bit IDs with a valid bit each and
decoded them in the join unit, with six and with four kept runs. They gave -1.87 and
-2.17 ns after placement repair and -1.35 and -1.54 ns after the clock tree, at
2,407,571 and 2,395,867 um2 synthesized. Neither narrower wires nor fewer kept runs brought
the timing back to G8's, and both were stopped before global routing.

A last trial placed the RTL of 8962eb3, which has only the reach bound and the list without
runs that have no ID, with the eight-entry list of release 1.0 (2,384,980 um2 synthesized, the
same flow files). It gave -1.06 ns (TNS -446 ns) after placement repair and -0.24 ns (TNS
-37 ns) after the clock tree, against W21's -0.61 ns (TNS -363 ns) there. Placement repair
thus moves by half a nanosecond between netlists that differ little, while after the clock
tree the kept runs, the fourteen-entry list and the listed closes cost about 0.4 ns and ten
times the TNS.

The first global route was run again alone on the clock tree's database, with the stage's
layer adjustments, to draw its congestion (``make congestion-map``'s script): 5,380 GCells over
capacity. The logic west of the macro rows is full on every layer, and the worst edges lie over
the two westmost fragment macros and in the central channel's west mouth (x 1,750 to 2,250
um), where nets between the join unit and the fragment table cross.

.. image:: w21_congestion.png

Not run: the rest of the flow, sign-off and the revision's ECO. The fourteen-entry list is the
cause to work on. Its decode carries 14 x 20 bits to 256 fragment columns on the closing
search, where release 1.0 carried 8 x 20, and the kept runs and the list registers add about
25,000 um2 in the matcher's corner.
