G4: antennas and repair on the second global route
===================================================

W2 left 1,042 nets over the antenna rule and 192 pins over the slew limit at
ss. Its one round of diodes on the routed database restarted the detailed
router, and its second global route detoured nets that the repair on the
first route had already fixed. The worst slew pin, ``_074377_/Y``, drove a
net with a 25 x 174 um bounding box through 1,076 um of guides::

   _074377_/Y      1.48    4.20   -2.72 (VIOLATED)
   Net fragment_table.moved_xy_4[0]  Wire capacitance: 0.147

These trials start from W2's clock-tree database (4_2, commit fe67440's
inputs), each at eight threads except B at four, and are judged at global
route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Steps after the second global route
     - WNS (ns)
     - TNS (ns)
     - Slew and cap pins
     - Antenna nets
   * - W2
     - none
     - -1.42
     - -22.78
     - 97
     - not checked
   * - A
     - repair of slew, cap and setup, then diodes
     - -1.09
     - -10.00
     - 254
     - 6
   * - B
     - diodes, then the same repair
     - -1.87 before the repair
     - -40.21
     - stopped
     - 5
   * - C
     - A, then repair again in a new session
     - -0.02
     - -0.02
     - 0
     - 25

In A the repair took setup to -0.164 ns, and the diodes then cost it almost a
nanosecond. The diode nets were rerouted, and some came back much longer (a
nine-load run-queue net at 0.228 pF and 2.4 ns of slew). Diode repair found
1,748 nets over the rule with a 30% margin on the global routes and put in
6,428 diodes and 431 jumpers in five rounds. B stopped at the repair after
the diodes::

   [ERROR EST-0104] inconsistent parasitics state

The diodes change nets outside the resizer's own bookkeeping, and a new
estimate does not clear that state. C therefore repairs in a session of its
own, which reads the global routes back from the database's guides. It
resized 67 cells and added 199 buffers for 74 slew, 28 capacitance and 161
long-wire misses, and then 38 resizes and 8 buffers for setup, in about three
minutes. Hold stayed at +0.05 ns.

The flow now runs A as the global-route stage and C as a new stage
(``5_2_global_repair``). Detailed routing and the route ECO follow as 5_3 and
5_4.

What C leaves
-------------

The nets that C changed were routed again incrementally on the guides read
back from the database, and the congestion map of its database shows 4,214
GCells over the adjusted capacity, against none after A::

   Layer  adjust  GCells >= 90%  >= 100%  over  worst GCell
   met1     0.45           6383     6359  2264  14/8 (175%) at x 3246.4 y 479.6 um
   met2     0.35           9484     9484  1637  12/7 (171%) at x 728.0 y 189.8 um
   met3     0.00           4259     2807   306  9/5 (180%) at x 3370.7 y 31.1 um
   met4     0.00           2516     2516     7  9/8 (112%) at x 948.8 y 935.0 um

Most of the excess is on met1 and met2, within the tracks that the
adjustments hold back from the global router. The detailed router has those
tracks. The map was not compared with a routed result before detailed routing
started.

.. image:: g4_congestion.png
