W25: the tree's layout from an empty build folder, with the global route stages rebuilt
=======================================================================================

W25 started on a new machine at 05:31 with an empty build folder, from 5df1fb3, whose layout
inputs are those of 3e179c9 and whose RTL and revision patch are those of ba1c928. Nothing of
W24's build folder was left. The stages up to the global repair ran at four threads, as the
Makefile pins them, beside the probes and trials of G13.

.. list-table::
   :header-rows: 1

   * - Stage, end
     - W25
   * - synthesis to the clock tree (``4_2``), 05:53
     - -0.15 ns, TNS -5.32, hold +0.05 ns: W24's figures; 2,407,099 um2 synthesized
   * - first global route (``5_1``) as 5df1fb3 has it, with 40% of met1 and 35% of met2
       held back (uncommitted), stopped at 08:00
     - first route 7.70 m, -7.28 ns; its setup repair of 5,250 endpoints ran from about
       06:40 to 07:50 and stayed at -1.95 ns (``joiner.close_high[12]``); the second fresh
       route read -2.08 ns (TNS -390); stopped in the second repair
   * - first global route at 0df2e94 (35% and 30%, no setup repair), 08:12
     - 11 minutes; first route 7.47 m, -4.70 ns; -1.71 ns, TNS -2,745, hold +0.08 ns at
       the end
   * - global repair at 0df2e94, 08:38
     - first session: 6,560 diodes in five rounds (4,563, 1,542, 380, 69, 6), no jumpers;
       second session: fresh route 7.58 m, -2.44 ns; -0.38 ns (endpoint TNS -57.7 ns) at the end of the
       setup repair; -1.45 ns, TNS -104, hold +0.03 ns at the end of the stage; 370 nets
       over the antenna rule on the global routes; 53% utilization
   * - global repair at d5cf97b (a second repair after legalization), 09:25
     - -0.22 ns (endpoint TNS -2.0 ns in the repair's table) at the end of the second setup repair;
       -1.36 ns, TNS -46.3, hold +0.06 ns at the end of the stage; 383 nets over the
       antenna rule; 2,759,627 um2, 53% utilization

The setup repair in the first global route stage worked on routes that the next stage
discards, and at 40% and 35% its 5,250 endpoints took over 70 minutes without moving the
worst slack. 0df2e94 leaves setup to the global repair, which now places diodes in one
session and repairs in a second one on a fresh route of the placement with those diodes
(G13 gives the EST-0104 tests that ruled out one session).

At the end of the global repair at 0df2e94, the worst path runs from the tail item's list
(``matcher.ev_exclude[210]``) to ``joiner.close_high[11]``, through 38 gates, one of which
(``_083323_``, ``nand2_2``) drives 0.141 pF at 1.16 ns of slew. The setup repair had
reached -0.38 ns; the legalization after it moved cells, and their incremental reroutes
detoured that net. d5cf97b repairs once more after that legalization. The second repair
reached -0.22 ns, and its own legalization and reroutes left the same kind of path at
-1.36 ns: ``matcher.ev_exclude[211]`` to ``joiner.close_high[13]``, where ``_079619_``
(``nand2_2``) drives 0.151 pF at 1.24 ns of slew. The TNS fell from -104 to -46 ns. A
repair round that ends on a legalization does not hold its worst slack here. The net's two
pins stand 130 um apart, one above the other (x 1,354 and 1,359 um, y 832 and 963 um), and
its guides span x 1,352 to 1,635 um: the incremental reroute took it some 280 um east and
back through the join unit's region, read by a scratch script on the stage's database.

Detailed routing
----------------

The tree's one-site placement was not routed in W25. G13's probes on the clock tree's
database found 8,968 violations after the fourth pass with one site of padding and 4,734
with two, so the detailed route ran on the two-site trial's global repair: 0df2e94, with
``GPL_PAD_SITES=2`` given on make's command line, in a build folder of its own that took
W25's databases up to the floorplan. The global repair there ended at -0.97 ns,
TNS -1,082 ns, hold +0.07 ns, with 395 nets over the antenna rule (G13). The detailed route
ran at eight threads from 08:42 and ended clean at 09:19, after twelve passes in 34 min
43 s:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time of the pass
     - W24's second route (one site)
   * - 1
     - 74,273
     - 8 min 34 s
     - 89,725
   * - 2
     - 36,581
     - 8 min 4 s
     - 50,761
   * - 3
     - 33,102
     - 6 min 46 s
     - 46,961
   * - 4
     - 6,928
     - 6 min 7 s
     - about 38,700 at half the pass, cut off
   * - 5
     - 1,322
     - 1 min 44 s
     -
   * - 6
     - 260
     - 1 min 3 s
     -
   * - 7 to 12
     - 134, 86, 44, 44, 14, 0
     - 2 min 17 s together
     -

The router's last lines::

   [INFO ANT-0002] Found 374 net violations.
   [INFO ANT-0001] Found 529 pin violations.
   Routing violations left: 0

.. image:: w25_routed_pad2.png

The picture is that detailed route's database, coloured by unit (``make picture`` with
``PICTURE_ODB`` set to it).

W17's detailed route, of release 1.0, took 35 minutes. e26aed8 makes two sites the tree's
padding. ``make signoff NUM_CORES=8 GPL_PAD_SITES=2`` went on in the same folder from 09:25,
from the route ECO on.

Route ECO of the two-site trial
-------------------------------

``make signoff NUM_CORES=8 GPL_PAD_SITES=2`` at 0df2e94 went on from the route ECO at 09:25.
Its figures, each on both corners' extraction of the pass's last database:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (ss)
     - Hold (ff)
     - Slew, capacitance
     - Nets over the antenna rule
   * - detailed route
     - -1.848 ns
     - +0.052 ns
     - 3 pins, 1 pin
     - 374
   * - pass 1 (1,658 cells resized, 3,866 nets routed again, 1,137 of them inside their old
       global routes), then two antenna rounds (377, 11, 0 nets), 10:10
     - -1.360 ns
     - +0.089 ns
     - 0, 0
     - 0
   * - pass 2 (194 cells resized, 655 nets routed again), one antenna round, 10:34
     - -1.457 ns
     - +0.089 ns
     - 0, 0
     - 0
   * - pass 3 (42 cells resized, 232 nets routed again), 10:47: the stage's database
     - -1.284 ns
     - +0.089 ns
     - 0, 0
     - 0

The route ECO took 84 minutes, from 09:25 to 10:49. The clock skew stage delayed 14 clock
branches with added buffers, placed diodes in one round, and ended at 11:16 with setup
-1.086 ns and hold +0.089 ns on its extraction, no slew, capacitance or antenna miss. The
final stage and the GDS were written at 11:18, and the two sign-off lanes started then.

The tree's settings
-------------------

d5cf97b with ``GPL_PAD_SITES=2`` on make's command line gives the stage inputs of e26aed8,
whose ``flow/config.mk`` differs only in that setting's default and comment. In a build
folder of its own that took the two-site trial's databases up to the first global route, its
global repair ended at 10:08 at -0.92 ns, TNS -63.0 ns, hold +0.07 ns, with 403 nets over
the antenna rule and 2,776,130 um2 (54% utilization); the worst endpoints are the matcher's
``skip_group`` registers. The second repair took the TNS from -1,082 to -63 ns. Its detailed
route ran at eight threads from 10:09, beside the route ECO above, and ended clean after
eleven passes in 37 min 12 s: 75,085, 36,629, 33,097, 6,555, 1,244, 369, 133, 81, 45, 45
and 0 violations, with 377 nets over the antenna rule for the route ECO. The route ECO and
the stages after it were not run on it.

Sign-off of the two-site trial
------------------------------

The base lane (hand-off views, ``signoff run``, and the project's own checks) ran from 11:18.
``signoff`` printed::

   FAIL  slack        44 of 45 items passed, 485 s
           fail setup/func/ss_100C_1v60: -1.0846 ns (at least 0), matcher.ev_kind[2]$_DFFE_PN0P_/Q to joiner.close_high[11]$_DFF_PN0_/D; 60 of 29096 endpoints miss, by 33.95 ns in all
   FAIL  clocks       14 of 16 items passed, 715 s
           fail slew/func/tt_025C_1v80: 192.7 ps (at most 150), registers.count_overflow_lines[31]$_DFFE_PN0P_/CLK; 11 of 11498 pins over
           fail slew/shift/tt_025C_1v80: 192.7 ps (at most 150), registers.count_overflow_lines[31]$_DFFE_PN0P_/CLK; 11 of 11498 pins over
   PASS  lvs          11 of 11 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1844 s
   SIGNOFF FAIL contour_tracer-base (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other item passed, among them ``electrical`` (19 of 19, with the SRAM address and mask
pins held to 0.5 ns), ``antenna``, ``routing``, ``equiv``, ``rtl`` and ``gatesim``. Hold
is +0.087 ns. The clock slew misses are on the APB registers' counters
(``count_overflow_lines``), which the clock skew stage's log lists among the flops that
missed setup when it added its 14 clock buffers; which branches those buffers drive was not
read. The project's own checks passed 7 of 8, the failed step being the
``signoff`` run: the floorplan check (utilization 50.7%), the four-state check, the scan
shift of 8 chains and its damaged case, and the clock tree report (``clk_px`` 3.594 ns
latest at slow, limit 4.0 ns) and its damaged case.

The revision's lane ran beside it from 11:18. Its ECO on the base's final database added
57 cells and moved none, and its ``signoff`` run printed, before its last items::

   FAIL  slack        44 of 45 items passed, 320 s
           fail setup/func/ss_100C_1v60: -1.0846 ns (at least 0), matcher.ev_kind[2]$_DFFE_PN0P_/Q to joiner.close_high[11]$_DFF_PN0_/D; 60 of 29110 endpoints miss, by 34.15 ns in all
   FAIL  gatesim      23 of 24 items passed, 517 s
           fail final/test=apb,then=area_limit: fails from seed1, seed2, seed3, ones: BENCH FAIL area_limit: unexpected record 4004035effff7800005d8000aaac00881fc0ffbf0240000400005af4b0000530 (clk_px cycle 50576, time 632206000), after: test apb: 258 expected records, clk_px 12.500 ns; ...
   FAIL  clocks       14 of 16 items passed, 545 s
   FAIL  equiv        5 of 6 items passed, 572 s
           fail registers: 1 of 11511 registers' next states differ from the synthesised netlist: fragment_table.rec_push_data[135]
   FAIL  rtl          5 of 6 items passed, 729 s
           fail registers: 24 of 11590 registers' next states differ from the RTL: fragment_table.rec_push_data[135], fragment_table.moments.run_square_sum[0], fragment_table.moments.run_square_sum[10], fragment_table.moments.run_square_sum[11], fragment_table.moments.run_square_sum[12] and 19 more
           note: 2 registers of the RTL have no partner: fragment_table.moments.factor_3[0], fragment_table.moments.factor_high_2[0]
   PASS  lvs          11 of 11 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1774 s
   SIGNOFF FAIL contour_tracer-eco (not signed off): 24 passed; failed: gatesim, equiv, rtl, slack, clocks; not applicable: lock, rebuilt, levels, faults, record

The revision's own checks passed 2 of 4. The four-state check and the clock tree report
passed; the scan shift failed (``FAIL scan_shift: chains 4 failed``: chain 4 breaks after
1,279 flops, and 158 scan flops are on no chain), and the floorplan check failed on the
revision's synthesized area (``FAIL starting utilization 46.53% of 2411474 um2 synthesized
(46% within 0.5)``). The lanes ended at 12:27; ``make signoff`` counted ``Base lane: 7
passed, 1 failed``, ``Revision lane: 2 passed, 2 failed``, 174 minutes from the route ECO.

So the revision's scripted ECO (``eco/area_limit.tcl``), run here for the first time on a
layout of the current RTL, does not give the function of the patched RTL: the gate-level
bench of the area-limit test sends a record that it does not expect, one register of the
record path and the run moments' square sums differ, and one scan chain is cut. The script was last changed at e3af32a
and gave the revision's function in W18 (7b1f3db). b1c4be7, after W18, changed the record
path and the run moments, and the RTL patch with them, but not the script; that is the
likely cause, and W25 did not confirm it.

CI's placement steps on the two-site placement
----------------------------------------------

In the folder of the tree's settings (d5cf97b with ``GPL_PAD_SITES=2``), ``make check-place
check-floorplan check-floorplan-cases`` passed: every SDC name matched, utilization 50.7%
after placement (at most 55%), and each damaged floorplan case failed the check. ``make
early`` printed ``SIGNOFF PARTIAL`` with sdc (23 of 23) and placement (2 of 2) passing, as
an early run does. The rest of CI (bench, coverage, four-state, mutants) does not read the
layout settings and was not run again.
