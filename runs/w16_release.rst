W16: make signoff from an empty build folder at 000b571 (stopped in the route ECO)
================================================================================

W16 runs ``make signoff NUM_CORES=8`` in a clean clone of 000b571 with an empty build folder,
on the machine of W14 and W15 (15 cores at 2.0 GHz, 47 GB). Commit 000b571 has the layout
inputs and the bench of the release candidate 871469f; the commits between them change only
records and documents. The run started at 03:41. A session on this machine ends before the
run can, so this record gives the stages that had ended when it was written, and the run goes
on in the same build folder.

Besides W16, the machine ran the ``signoff --release`` runs on W15's build (03:41 to 04:57
and 05:00 to 07:45, runs/w15_release.rst) and the two bench runs that renewed
``runs/signoff.csv``. They shared the cores with the placement, the global route and the
detailed route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - W16 time
     - W14 time
     - W16 figure
   * - synthesis and floorplan (``2_6``)
     - 03:41 to 03:45 (4 min)
     - 3 min
     -
   * - placement and its repair (``3_6``)
     - to 04:16 (31 min)
     - 25 min
     -
   * - clock tree (``4_2``)
     - to 04:27 (11 min)
     - 12 min
     -
   * - global route and repair (``5_1``, ``5_2``)
     - 04:27 to 06:10 (103 min)
     - 121 min
     -
   * - detailed route (``5_3``)
     - 06:10 to 07:42 (92 min)
     - 80 min
     - 0 violations, ``elapsed time = 01:25:21``; 133 nets over the antenna rule
   * - route ECO (``5_4``)
     - from 07:42; stopped
     - 167 min in W15
     - first check: setup -0.449 ns, hold -0.159 ns, 0 slew, 0 capacitance, 133 antenna

Stage databases
---------------

Every database that had been written is equal byte for byte to W14's, which was built from
an empty folder at 5ffe1fa (SHA-256 sums in runs/w14_release.rst):

.. code-block:: text

   8809c6e44057da85f51cc050ed4aa06cffc4afc27e4f78c56fa656f686b15ead  1_synth.odb
   ce7260fc7163dfcc3f47af6d4579989c3cdb6e67c3ee529b2dc58847aafa9368  2_6_scan.odb
   ffff419d266ce6beb2244532fe304387ba588d9a56e33d43fc77a2398e30ba64  3_6_repair_timing.odb
   2db0b572579d0b55d41fd9d8abc22c38eaa046b252172d0efe9c8c225ca36566  4_2_post_cts.odb
   ebbd541423883b99ed0a98a7c8af5a8d20fbd221d2f66fdaa3b15fb1689f4dca  5_1_global_route.odb
   db15b94adfed28d1d31ca4d6a6aea3d3c44e6be3e285b59924a04a4cd5dfe5bc  5_2_global_repair.odb
   5ebeb278a6e532dd4ab15817d4e5638992d39d312946b45cd0aa51c9a8a877de  5_3_detail_route.odb

The synthesized netlist ``1_2_yosys.v`` differs from W14's only in the source paths of its
``src`` attributes, which name the clone's folder.

How the run ended
-----------------

The machine that ran W16 was shut down a few minutes after the route ECO had begun, and its
build folder went with it. W16 therefore gives no verdict on either revision. What it shows is
that every database from synthesis to the detailed route rebuilt from an empty folder equals
W14's, byte for byte, on a second machine. The route ECO, the clock skew stage, the GDS and
both lanes did not run. Run W17 (runs/w17_release.rst) repeats the command from an empty
build folder on the next machine.
