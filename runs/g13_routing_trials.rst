G13: layer reserves, diodes before repair, and two sites of padding, judged at global route and in the first detailed routing passes
=====================================================================================================================================

W24's detailed routes needed over nine passes and two hours, with their violations on met1
and met2 inside the join unit's region, and its global repair ended at -1.38 ns because the
diodes that it placed last detoured a net of the closing search. G13 looks for the cause of
both. Every trial started from W25's databases, built from an empty build folder with the layout
inputs of 3e179c9, whose figures up to the clock tree repeat W24's. The probes
below were run by scratch scripts that are not in the tree: a global route at the given
reserves, then the detailed router's first passes (``detailed_route -droute_end_iter``) on
those guides, without timing and without repair, at three threads each.

Layer reserves
--------------

Global routes of the detailed placement (``3_5``), with the held-back share of met1 and met2:

.. list-table::
   :header-rows: 1

   * - Reserves
     - Overflow
     - Wire
     - Time
     - Violations after the first detailed pass
   * - 35% and 30% (the tree)
     - 0
     - 7.23 m
     - 72 s
     - 77,709 (met1: 27,825 shorts, 9,120 spacing; met3: 13,403 shorts)
   * - 40% and 35%
     - 0
     - 7.34 m
     - 100 s
     - 76,446 (met1: 24,943 shorts; met3: 15,011 shorts)
   * - 45% and 40%
     - 0
     - 7.71 m
     - 363 s
     - 50,483 at 90% of the pass, against 49,505 for 35% and 30%; stopped

On met1 to met4 the route used 38%, 42%, 32% and 22.5% of the capacity at 35% and 30%. A
larger reserve moves shorts from met1 to met3, the other horizontal layer, and leaves the
total within 2%. On the clock tree's database W25's first global route at 40% and 35% read
-7.28 ns for 7.70 m of wire, against -4.70 ns and 7.47 m at 35% and 30%, and its stage took
50 minutes where the tree's took 11 (trial runs of the stage as 0df2e94 has it, at four
threads). The tree keeps 35% and 30%.

Repair after diodes
-------------------

On the clock tree's database, a fresh route at 40% and 35%, then ``repair_antennas
-iterations 1 -ratio_margin 30`` (2,240 violations; 718 jumpers on 618 nets and 4,902
diodes), then ``repair_design`` in the same session stopped each time with::

   [ERROR EST-0104] inconsistent parasitics state

after a new ``estimate_parasitics -global_routing`` alone, after ``global_route
-start_incremental`` and ``-end_incremental``, and after a fresh ``global_route``. A repair
after diodes therefore needs a session of its own, and a new session's incremental reroutes
begin from the database's guides, which left W24's first global repair over capacity. From
0df2e94 the global repair places diodes in one session, on a fresh route, and repairs in a
second session on another fresh route of the placement with those diodes. Its first session
places diodes only: in the trial of that stage with jumpers, 1,099 jumpers on the first
session's routes beside 5,581 diodes would have been discarded by the second session's
fresh route.

Two sites of padding
--------------------

Global placement with two sites of padding on each side of every cell
(``GPL_PAD_SITES=2``), in the tree's region, with the stages of 0df2e94:

.. list-table::
   :header-rows: 1

   * - Stage
     - One site (the tree, W25)
     - Two sites
   * - placement repair (``3_6``)
     - -1.08 ns, TNS -968
     - -1.97 ns, TNS -3,472
   * - clock tree (``4_2``)
     - -0.15 ns, TNS -5.32
     - -0.89 ns, TNS -871
   * - first global route (``5_1``), end
     - -1.71 ns, TNS -2,745
     - -2.83 ns, TNS -4,246
   * - global repair (``5_2``) at 0df2e94, end
     - -1.45 ns, TNS -104, 370 nets over the antenna rule
     - -0.97 ns, TNS -1,082, 395 nets over the antenna rule
   * - detailed passes 1 to 4 on the clock tree's database (40% and 35%)
     - 82,302; 40,232; 38,021; 8,968
     - 69,820; 31,498; 29,313; 4,734

Two sites of padding halve the violations left after the fourth pass and cost timing before
the global repair, which ends with ten times the TNS. The detailed route of that trial's
global repair at eight threads ended clean in 35 minutes (W25), and e26aed8 makes two sites
the tree's padding.
