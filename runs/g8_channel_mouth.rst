G8: a soft blockage over the central channel's west mouth
=========================================================

W20 stopped in global routing with 515 edges of overflow, most of them in GCells without
capacity at the west edges of the two macro rows, where the central channel opens (run W20).
G8 keeps cells out of that mouth with a soft blockage and runs the layout stages again from
the floorplan, with W20's synthesis copied into its build folder (same layout inputs but
``flow/scripts/macros.tcl``), with ``make global-route NUM_CORES=6`` and then the detailed
route alone at eight threads.

Two blockages were placed. Variant A covers the channel's first 120 um (x 1,750 to
1,870 um, the channel's full height). Variant B reaches 60 um further west and 60 um into the
rows' west corners (x 1,690 to 1,930 um). A stop made by hand ended both runs' first global
routing stage once; it was run again from the clock tree's database, and the figures below
are from the second run.

.. list-table::
   :header-rows: 1

   * - Stage
     - W20 (no blockage)
     - G8 A
     - G8 B
   * - placement repair (``3_6``)
     - WNS -0.76 ns, TNS -647 ns
     - WNS -0.53 ns, TNS -174 ns
     - WNS -0.56 ns, TNS -85 ns
   * - clock tree (``4_2``)
     - WNS -0.08 ns
     - WNS -0.14 ns
     - WNS -0.03 ns
   * - first global route
     - overflow 673, WNS -3.79 ns
     - overflow 0, WNS -3.18 ns
     - overflow 0, WNS -2.24 ns
   * - second global route
     - overflow 515, WNS -2.82 ns
     - overflow 0, WNS -1.18 ns
     - overflow 0, WNS -0.73 ns
   * - global route and repair (``5_2``)
     - not reached (stopped)
     - WNS +0.16 ns, TNS 0, hold -0.07 ns, 51 nets over the antenna rule
     - WNS +0.13 ns, TNS 0, hold -0.03 ns, 35 nets over the antenna rule
   * - detailed route (``5_3``)
     -
     - 0 violations in 46 min, 150 nets over the antenna rule
     - not run

Variant A went into the tree. ``make check-floorplan`` passes on its placement (46.00%
starting utilization, 50.1% after placement, no cell within 5 um of a macro, chains of 1,400
flops). The congestion map of its second global route (``make congestion-map``'s script on
``5_1``) prints ``PASS congestion_map: 0 GCells over capacity``.

.. image:: g8_placed.png

.. image:: g8_congestion.png

Not run: the route ECO, the clock skew stage, the GDS, sign-off and the revision's ECO on
this layout. The setup slack after detailed routing was not read. The join unit is still
placed in a north and a south part. A full ``make signoff`` from an empty build folder is
needed before these figures stand for the layout.
