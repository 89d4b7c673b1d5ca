W13: make signoff from an empty build folder at 5ffe1fa, again (stopped)
======================================================================

W13 repeats W12's command, ``make signoff NUM_CORES=8``, in a clean clone of 5ffe1fa with an
empty build folder. It ran on the machine that replaced W12's. It started at 09:13 and was
stopped at about 14:15, in the route ECO's second pass, when the session had to end.
It gives no verdict.

The stages that it reached took about 1.3 times as long as W12's did. The figures that the
flow printed were equal to W12's at each of those stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - W13 time
     - W13 figure
     - W12 figure
   * - synthesis to placement repair (``3_6``)
     - 09:13 to 09:37
     -
     -
   * - clock tree (``4_2``)
     - to 09:48
     -
     -
   * - global route and repair (``5_1``, ``5_2``)
     - 09:48 to 11:14 (86 min; W12: 59)
     -
     - 4,835 diodes
   * - detailed route (``5_3``)
     - 11:14 to 12:35 (81 min; W12: 38)
     - setup -0.449 ns, hold -0.159 ns, 133 nets over the antenna rule
     - the same
   * - route ECO, first pass (``5_4_pass1``)
     - 12:35 to 14:03
     - setup -0.046 ns, hold +0.082 ns, 0 slew, capacitance and antenna
     - the same

W13 shows that the stages up to the route ECO's first pass rebuild from the committed files
on a new machine, with the same figures. It does not show a verdict on either revision.
