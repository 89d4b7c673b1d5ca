W14: make signoff from an empty build folder at 5ffe1fa, on a slower machine (stopped)
=====================================================================================

W14 runs W12's command, ``make signoff NUM_CORES=8``, in a clean clone of 5ffe1fa with an
empty build folder, on the machine that replaced W13's. It started at 15:02 and was stopped
at 20:30 with the session, as the route ECO's second pass began, so it gives no verdict on
either revision. No other layout run shared the machine.

The machine has 15 cores at 2.0 GHz. Its stages took between 1.5 and 2.1 times as long as
W12's. The diode counts and the timing, antenna and routing figures that W12's record gives
were equal at each stage that W14 reached:

.. list-table::
   :header-rows: 1

   * - Stage
     - W14 time
     - W12 time
     - W14 figure
   * - synthesis and floorplan (``2_6``)
     - 15:02 to 15:05 (3 min)
     - 2 min
     -
   * - placement and its repair (``3_6``)
     - to 15:30 (25 min)
     - 16 min
     -
   * - clock tree (``4_2``)
     - to 15:42 (12 min)
     - 6 min
     -
   * - global route and repair (``5_1``, ``5_2``)
     - 15:42 to 17:43 (121 min)
     - 59 min
     - 4,835 diodes (3,801, 772, 211 and 51 in four rounds), no antenna violation left on
       the global routes
   * - detailed route (``5_3``)
     - 17:43 to 19:03 (80 min)
     - 38 min
     - 0 violations; setup -0.449 ns, hold -0.159 ns, 133 nets over the antenna rule
   * - route ECO, first pass (``5_4_pass1``)
     - 19:03 to 20:30 (87 min)
     - 92 min for all three passes
     - 430 nets routed again, two diode rounds (135, 4, 0 nets over the rule); setup
       -0.046 ns, hold +0.082 ns, 0 slew, capacitance and antenna

The route ECO's first check, on the detailed route's extraction::

   5_3_detail_route.odb: setup -0.449 ns, hold -0.159 ns, 0 pins over the slew limit, 0 over
   the capacitance limit, 133 nets over the antenna rule

and after the first pass::

   5_4_pass1_antennas2.odb: setup -0.046 ns, hold 0.082 ns, 0 pins over the slew limit, 0 over
   the capacitance limit, 0 nets over the antenna rule

W13 ran on another machine and took 86 min for the global route, 81 min for the detailed
route and 88 min for the route ECO's first pass.

Stage databases
---------------

The databases were not compared with W12's, whose build folder went with its machine. Their
SHA-256 sums are kept here, so that a later run from an empty build folder at the same
layout inputs can be compared byte for byte:

.. code-block:: text

   12d449988265f163d4e957150866df1fbfc0f418fbf91789dfcf0028f1c4cd4d  1_2_yosys.v
   8809c6e44057da85f51cc050ed4aa06cffc4afc27e4f78c56fa656f686b15ead  1_synth.odb
   ce7260fc7163dfcc3f47af6d4579989c3cdb6e67c3ee529b2dc58847aafa9368  2_6_scan.odb
   ffff419d266ce6beb2244532fe304387ba588d9a56e33d43fc77a2398e30ba64  3_6_repair_timing.odb
   2db0b572579d0b55d41fd9d8abc22c38eaa046b252172d0efe9c8c225ca36566  4_2_post_cts.odb
   ebbd541423883b99ed0a98a7c8af5a8d20fbd221d2f66fdaa3b15fb1689f4dca  5_1_global_route.odb
   db15b94adfed28d1d31ca4d6a6aea3d3c44e6be3e285b59924a04a4cd5dfe5bc  5_2_global_repair.odb
   5ebeb278a6e532dd4ab15817d4e5638992d39d312946b45cd0aa51c9a8a877de  5_3_detail_route.odb

Time
----

At twice W12's times for the rest, the route ECO would end at about 22:30, the GDS at about 22:45 and
the revision's lane at about 02:00 the next day, some 11 h after the start. These are
estimates. That is longer than a session on this machine, so release 1.0 still waits for a run
that ends. During the global route the load stayed near one core, while the route ECO's
trial routes used all eight threads. A thread count other than eight is not known to give the
same databases, and was not tried.

What this run does not show
---------------------------

W14 gives no verdict on either revision and no database after the detailed route. It shows
again that the stages up to the route ECO's first pass rebuild from the committed files, with
W12's figures.
