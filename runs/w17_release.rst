W17: make signoff from an empty build folder at 74d54ec
=======================================================

W17 runs ``make signoff NUM_CORES=8`` in a clean clone of 74d54ec with an empty build folder,
on a new machine (15 cores, AMD EPYC at 2.45 GHz, 47 GB). Commit 74d54ec has the layout
inputs and the bench of the release candidate 871469f; the commits between them change only
records, documents and ``runs/signoff.csv``. The run started at 08:03. CI in another clean
clone (C4, 08:09 to 08:19) shared the machine during the placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - W17 time
     - W12 time
   * - synthesis and floorplan (``2_6``)
     - 08:03 to 08:05
     - 2 min
   * - placement and its repair (``3_6``)
     - to 08:16
     - 16 min
   * - clock tree (``4_2``)
     - to 08:21
     - 6 min
   * - global route and repair (``5_1``, ``5_2``)
     - 08:21 to 08:55
     - 59 min
   * - detailed route (``5_3``)
     - 08:55 to 09:30
     - 38 min
   * - route ECO (``5_4``), three passes
     - 09:30 to 10:56
     - 92 min
   * - clock skew stage (``5_5``)
     - to 11:07
     - about 13 min
   * - final stage and GDS
     - to 11:09
     - 2 min

Every database is equal byte for byte to the one that W14 (up to the route ECO's first pass)
and W15 (the route ECO's later passes, the clock skew stage and the final stage) wrote from
the same layout inputs:

.. code-block:: text

   8809c6e44057da85f51cc050ed4aa06cffc4afc27e4f78c56fa656f686b15ead  1_synth.odb
   ce7260fc7163dfcc3f47af6d4579989c3cdb6e67c3ee529b2dc58847aafa9368  2_6_scan.odb
   ffff419d266ce6beb2244532fe304387ba588d9a56e33d43fc77a2398e30ba64  3_6_repair_timing.odb
   2db0b572579d0b55d41fd9d8abc22c38eaa046b252172d0efe9c8c225ca36566  4_2_post_cts.odb
   ebbd541423883b99ed0a98a7c8af5a8d20fbd221d2f66fdaa3b15fb1689f4dca  5_1_global_route.odb
   db15b94adfed28d1d31ca4d6a6aea3d3c44e6be3e285b59924a04a4cd5dfe5bc  5_2_global_repair.odb
   5ebeb278a6e532dd4ab15817d4e5638992d39d312946b45cd0aa51c9a8a877de  5_3_detail_route.odb
   6cd7e3436660b7c41709eb59e76a8b088b3d02ddc260ce4a856a43ed38851498  5_4_pass1_timing.odb
   6e268fb7425a9bcf8d4e39b67a74ffaa1fe91114cc2240834bbf1569e10e3465  5_4_pass1_antennas1.odb
   111847d6bca0a643f46952afa69724418dc654f1f3617e00bc2586bc8e65ee87  5_4_pass1_antennas2.odb
   17764931b7871075a3e5f325c5f330fa0f376d03c337bfda94ca1319cc554a83  5_4_route_eco.odb
   fd38be90182fd7fb95e500239f57bc7f4ceabab430200a520be576781a39bf79  5_5_clock_skew.odb
   81d8da9bf451a596f263facb87f2b21baa7582cd495830ae0e2a404ce5fa6f84  6_final.odb

The final database is therefore the one whose picture is ``w11_routed.png`` (runs/w15_release.rst
drew it again from the same database, byte for byte):

.. image:: w11_routed.png

Synthesis to the base's GDS took 3 h 6 min (08:03 to 11:09). Both lanes started at 11:09.
The peak memory in use with both lanes running was 30.4 GB of 47 (11:21, sampled every
30 s).

Sign-off of the base
--------------------

The base lane ran from 11:09 to 11:43. ``signoff run signoff/contour_tracer.toml -j 7`` took
11:13 to 11:38::

   SIGNOFF PASS contour_tracer-base: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

* ``lock`` 2 of 2, ``slack`` 45 of 45, ``electrical`` 19 of 19, ``antenna`` 1 of 1,
  ``clocks`` 16 of 16 (port skew of ``clk_px`` 0.182 ns, clock slew 105 ps at tt), ``ir``
  (1.567%, 28.2 mV, at 157.57 mW), ``drc`` 3 of 3 (1,511 s), ``lvs`` 11 of 11, ``equiv``,
  ``rtl``, ``gatesim`` 24 of 24, ``bench`` 16 of 16, ``coverage`` (99.874% of lines, 99.424%
  of branches), ``mutants`` (30 of 30, control 20 of 20), ``crossings`` and ``goals`` 4 of 4.
* Figures: 74,426 synthesized cells, 872,080 um2 of standard cells, 5,723,707 um of wire,
  16 pixels a cycle and 24 cycles of close latency on the bench.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss
     - +0.030
     - +0.364
   * - func, tt
     - +3.603
     - +0.169
   * - func, ff
     - +4.309
     - +0.065
   * - shift, ss
     - +3.552
     - +0.364
   * - shift, tt
     - +7.660
     - +0.169
   * - shift, ff
     - +9.417
     - +0.065

These are the figures that ``report.json`` gives per mode and corner, and they equal W15's.
In the shift mode they are the worst of the setup and recovery items, so they differ from the
``setup`` items that runs/w12_release.rst lists (+3.596 ns at ss). The worst paths are those
of W12 and W15 (runs/w12_release.rst), since the database is the same.

Own checks of the base, all passing (``8 passed, 0 failed``): ``make handoff`` (LEF, netlist,
Liberty and SPEF at slow, fast and typical, each corner in a session of its own, and the SDC
of each mode), ``make check-floorplan`` (chains balanced at 1,451 flops), ``make fourstate``,
``make scan-shift`` (``8 of 8 chains in 61 s``; its cut-chain case fails as it must) and
``make clock-tree`` (``clk_px`` 3.949 / 2.995 ns at slow, skew 0.954; its slow-root case fails
as it must).

The area-limit revision
-----------------------

The revision lane started beside the base lane at 11:09.

* ``make eco`` (11:09 to 11:51): the patched RTL synthesized to 74,127 cells, and
  ``eco/area_limit.tcl`` on the base's ``6_final.odb`` reported ``Cells added: 60, base cells
  moved: 0`` and ``Nets rerouted: 138``, as in W11, W12 and W15.
* ``make eco-handoff`` (11:51 to 11:56) passed.
* ``make eco-signoff-run`` (from 11:56) was killed at 12:05 by the out-of-memory killer
  (``Killed process 26467 (python3) ... anon-rss:12571952kB``), after 24 of its checks had
  passed. The base's ``--release`` run (below) had been started beside it at 11:57, and the
  two runs together needed more than the machine's 47 GB (38.9 GB in use at 12:05:40, sampled
  every 30 s). ``make signoff`` went on to the revision's own checks and ended at 12:08 with::

     Step eco-signoff-run failed
     Base lane: 8 passed, 0 failed
     Revision lane: 3 passed, 1 failed
     Step gds passed, wall time 245 min

* ``make eco-checks`` inside that lane passed 4 of 4: ``scan_shift: 8 of 8 chains in 69 s``,
  ``FOURSTATE PASS: 3085 checks``, the clock tree (``clk_px`` 3.949 ns, ``pclk`` 1.182 ns at
  slow) and ``make check-floorplan`` (starting utilization 46.42%, 52.8% after the ECO).

``make eco-signoff-run NUM_CORES=8 ECO_BASE=build/flow/eco_base`` then ran alone in the same
build folder, on the same databases, from 12:27 to 12:56. It is the command that the lane
runs (``signoff run signoff/contour_tracer.toml -D variant=eco -D eco=build/eco -j 8 --out
build/signoff/contour_tracer-eco --record``)::

   SIGNOFF PASS contour_tracer-eco: 30 passed; not applicable: rebuilt, levels, faults,
   record

* ``frozen`` 6 of 6 (outline, pins, pin order, placement and clock tree with 0 changes),
  ``goals`` 5 of 5 (60 cells added, at most 300), ``lvs`` 11 of 11 (1,062 s), ``drc`` 3 of 3
  (1,730 s), ``equiv``, ``rtl``, ``mutants`` (30 of 30, control 20 of 20), ``coverage``
  (99.875% of lines, 99.429% of branches) and the rest.
* Setup +0.030 ns (func, ss), +3.603 (tt), +4.309 (ff); hold +0.364 (ss), +0.153 (tt),
  +0.053 (ff). Shift mode: +3.492, +7.623 and +9.393 ns; hold as in func.
* 157.62 mW, IR drop 1.567% (28.2 mV); port skew of ``clk_px`` 0.183 ns, clock slew 108 ps.
* ``runs/signoff.csv`` came out unchanged in both lanes.

So both revisions give SIGNOFF PASS on one build that started empty at one commit, but the
revision's verdict comes from a second invocation of the lane's ``signoff`` step, not from
the ``make signoff`` run itself.

The release bars
----------------

``signoff run signoff/contour_tracer.toml --release -j 7 --out build/signoff/release_base``
on the base, from 11:57 to 12:24, beside the revision lane::

   SIGNOFF PASS contour_tracer-base: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

``record`` passes there with 17 of 17 figures; ``mutants`` took 539 s and ``drc`` 1,642 s.

``signoff run signoff/contour_tracer.toml -D variant=eco -D eco=build/eco --release -j 8 --out
build/signoff/release_eco`` on the revision, alone, from 12:56 to 13:23::

   SIGNOFF PASS contour_tracer-eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passes there with 18 of 18 figures, ``frozen`` with 6 of 6 and ``goals`` with 5 of 5.

Time
----

``make signoff`` took 245 min (08:03 to 12:08): 3 h 6 min to the base's GDS, 34 min for the
base's lane and 59 min for the revision's, whose ``signoff`` step was cut short by the kill.
Run alone, that step took 29 min, so an uninterrupted ``make signoff`` would end about 4 h
25 min after it starts on this machine.

What this run does not show
---------------------------

* No single invocation of ``make signoff`` printed a pass for both lanes: the revision's
  ``signoff`` step passed in a second invocation, in the same build folder and on the same
  databases.
* The rows of ``signoff/pending`` are the project's own and not keyed to a check of the
  command, so its verdict does not show them: the throughput case N1 and the close latencies
  of N3 C and ``full_window_tail``. ``make review-cases`` in W17's clone, after the run, exits
  with an error and prints the same three misses as at 871469f::

     MISS n1_split_teeth: split line 377 cycles against 256 by the count, 15 of the stretch's 24 lines flagged overflow
     MISS n3c_held_rename: close latency 29 cycles, limit 24
     MISS full_window_tail: close latency 27 cycles, limit 24
