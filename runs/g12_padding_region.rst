G12: cell padding and the join unit's region, judged at placement and global route
==================================================================================

G11 left the tree with a placement whose detailed route did not clear: with 30% of met1 and
25% of met2 held back, the global route had no overflow, but the detailed router found about
130,000 violations on its first pass and still had 9,580 after nine (trial D). G12 looks for
the cause in the placement. Every trial built 9c91580's netlist from an empty build folder at
a170e47, which adds only the padding setting and pins the placement stages at four threads,
with the trial's settings given to ``make place-timing`` and ``make cts``. The global routes
in the last columns were run on the trial's databases by a scratch script, without timing,
with 40% of met1 and 35% of met2 held back (the reserves of release 1.0) and 30 extra
iterations at most.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Placement repair (``3_6``)
     - Clock tree (``4_2``)
     - Route of ``3_5``, 40% and 35%
     - Route of ``4_2``
   * - A (the tree)
     - no padding, density 0.50, region y 270 to 870 um
     - -1.20 ns, TNS -982
     - not run (-0.25 ns in G11 E)
     - 193 over (met1 16, met2 71, met3 40, met4 66), 7.07 m
     -
   * - B
     - one site of padding, density 0.42
     - -1.65 ns, TNS -3,332
     - -0.95 ns, TNS -963, hold +0.05 ns
     - 0 over, 7.49 m
     -
   * - C
     - one site of padding
     - -0.48 ns, TNS -245
     - -0.18 ns, TNS -19.1, hold +0.05 ns
     - 31 over (met3 30, met4 1), 7.35 m; with 35% and 30%, 0 over, 7.16 m
     - 35% and 30%: 0 over, 7.40 m, 1 min 25 s; 40% and 35%: still over after 29 extra
       iterations, stopped
   * - D
     - one site of padding, region y 220 to 920 um
     - -1.08 ns, TNS -968
     - -0.15 ns, TNS -5.32, hold +0.05 ns
     - 0 over, 7.34 m
     - 40% and 35%: 0 over after extra iterations, 7.73 m
   * - E
     - one site of padding, region y 170 to 970 um
     - -2.65 ns, TNS -5,587
     - not run
     - 0 over, 7.41 m
     -

Trial A is G11 E's placement: its placement repair ends at the same -1.20 ns and TNS -982 at
four threads as at eight. Its placer log shows the cause. The routability step inflates cells
where its wiring estimate crowds, and each round inflated the join unit's cells, which the
region holds, by 5% to 16%, while it inflated the rest by nothing::

   [INFO GPL-0059] Movable instances area:     1343958.286 um^2 (+0.00%)
   [INFO GPL-0059] Movable instances area:     188790.129 um^2 (+16.54%)
   ...
   [INFO GPL-1014] Final placement area: 876304.30 (+20.45%)

The region cannot grow, so the inflation only packed its cells tighter, and the global route
found the edges over there and along the run queue's south edge. With one site of padding on
each side of every cell (C), the region starts at 64% of padded area in place of 48%, the
inflation ends at +13%, and the placement repair and the clock tree stage end better than A's
(-0.48 and -0.18 ns). A lower density (B) spread the front end as well, cleared the route, and
cost 0.8 ns at the clock tree. A taller region (D) lowers the join unit's density from 48% to
42% and routes with release 1.0's reserves, at about C's timing after the clock tree; a still
taller one (E) lengthens the closing search (-2.65 ns at placement repair), as G11's trials A
to C did.

.. image:: g12_congestion.png

The map is trial D's global route of its placed cells with 40% and 35% held back: no GCell
over, against 157 in the same route of A.

.. image:: g12_placed.png

The picture is D's clock-tree database, coloured by unit, with the join unit (orange) in its
700 um region.

The tree took C's padding and 35% and 30% reserves in both route stages (6304835), and then
D's region on top (3e179c9). ``make signoff NUM_CORES=8`` ran on both from empty build folders
in clean clones, beside each other. Their placement and clock tree stages repeat C's and D's
figures exactly. In the first global route stage, both routes had no overflow, and the repair
on the routed estimates read:

.. list-table::
   :header-rows: 1

   * - Run
     - Before repair
     - During the setup repair, 01:16
   * - W23 (6304835, C)
     - -7.38 ns, hold -0.39 ns
     - -1.87 ns, TNS -660, worst ``joiner.close_high[10]``
   * - W24 (3e179c9, D)
     - -4.70 ns, hold -0.06 ns
     - -0.42 ns, TNS -180

W23 was stopped there, and W24 goes on to sign-off (runs/w24_signoff.rst). Not run in G12: the
detailed route of any trial.
