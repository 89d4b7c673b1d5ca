Runs
====

One row a run. Timing is at ss 100C 1.60V with estimated wires and ideal
clocks until a clock tree exists. WNS and TNS are setup, in ns. Hold is the
worst hold slack, with ideal clocks before the tree and at ff 1.95 V -40C
after it. Overflow is global routing's total, in edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - B1
     - 719f8c1, 1ce246f
     - bench
     -
     -
     -
     -
     -
     -
     - b1_first_bench.rst
   * - P1
     - 719f8c1
     - detailed placement
     - -10.66
     - -13,359.8
     - 0.00
     - not run
     - not run
     - 2,553,267
     - p1_first_placement.rst
   * - P1
     - 719f8c1
     - setup repair at placement
     - -1.84
     - -3,906.6
     - 0.00
     - not run
     - not run
     - 2,558,945
     - p1_first_placement.rst
   * - M1
     - 1ce246f
     - mutants
     -
     -
     -
     -
     -
     -
     - m1_mutants.rst
   * - T1
     - 0d35aa2
     - trace comparison
     -
     -
     -
     -
     -
     -
     - t1_trace_compare.rst
   * - P2
     - 47b0c12
     - detailed placement
     - -7.55
     - -6,407.4
     - 0.10
     - not run
     - not run
     - 2,569,880
     - p2_select_copies.rst
   * - P2
     - 47b0c12
     - setup repair at placement
     - -0.71
     - -190.2
     - 0.10
     - not run
     - not run
     - 2,577,545
     - p2_select_copies.rst
   * - P3
     - c170700
     - detailed placement
     - -4.20
     - -1,821.5
     - 0.11
     - not run
     - not run
     - 2,561,112
     - p3_loop_and_queue.rst
   * - P3
     - c170700
     - setup repair at placement
     - -0.10
     - -0.20
     - 0.11
     - not run
     - not run
     - 2,564,144
     - p3_loop_and_queue.rst
   * - C1
     - 6a3dc63 (c170700)
     - CI to detailed placement
     -
     -
     -
     -
     -
     -
     - c1_ci_clean_checkout.rst
   * - M2
     - c170700
     - mutants with new cases
     -
     -
     -
     -
     -
     -
     - m2_survivor_cases.rst
   * - C2
     - 26a12fa (c170700)
     - CI to detailed placement
     -
     -
     -
     -
     -
     -
     - c1_ci_clean_checkout.rst
   * - F1
     - 26a12fa (c170700)
     - four-state reset check
     -
     -
     -
     -
     -
     -
     - f1_fourstate.rst
   * - A1
     - c170700
     - throughput probe
     -
     -
     -
     -
     -
     -
     - a1_throughput_limit.rst
   * - C3
     - 4619cde (c170700)
     - CI to detailed placement
     -
     -
     -
     -
     -
     -
     - c1_ci_clean_checkout.rst
   * - P4
     - c170700
     - setup and slew repair at placement
     - -0.10
     - -0.20
     - 0.11
     - not run
     - not run
     - 2,564,227
     - p4_slew_repair.rst
   * - K1
     - 0dc9750 (25ca16f)
     - clock trees
     -
     -
     -
     -
     -
     -
     - k1_clock_tree.rst
   * - G1
     - 0dc9750 (25ca16f)
     - repair after the tree
     - -0.71
     - -466.10
     - -0.22
     - not run
     - not run
     - 2,605,231
     - g1_queue_overflow.rst
   * - G1
     - 0dc9750 (25ca16f)
     - global routing
     -
     -
     -
     - 299
     - not run
     -
     - g1_queue_overflow.rst
   * - G2
     - cc385ac (25ca16f)
     - repair after the tree
     - 0.04
     - 0.00
     - 0.04
     -
     - not run
     - 2,589,039
     - g2_global_route.rst
   * - G2
     - cc385ac (25ca16f)
     - global routing
     - -5.46
     - -1,598.91
     - -0.24
     - 0
     - not run
     - 2,589,039
     - g2_global_route.rst
   * - W1
     - 8cffa3a (25ca16f)
     - whole sign-off run of the routed design
     - -6.45
     - -1,554
     - -0.18 (func), -1.17 (shift)
     - 0
     - 0
     - 2,533,443 (cells and macros, no taps or fill)
     - w1_signoff.rst
   * - G3
     - 6b23066 (25ca16f)
     - global routing, second route after repair
     - -0.37
     - -5.17
     - 0.07
     - 0
     - not run
     - 2,629,797
     - g3_global_route_repair.rst
   * - K2
     - f75e87f (25ca16f)
     - repair after the own clock trees
     - 0.03
     - 0.00
     - 0.05
     -
     - not run
     -
     - k2_clock_tree.rst
   * - W2
     - fe67440 (25ca16f)
     - whole sign-off run from a clean checkout
     - -0.0001
     - -0.0001
     - 0.071 (both modes, with the shift constraints of 92e56ab)
     - 0
     - 0
     - 2,590,541 (cells and macros, no taps or fill)
     - w2_signoff.rst
   * - M3
     - 12d606b (c170700)
     - mutants with the new latency case
     -
     -
     -
     -
     -
     -
     - m3_survivor_cases.rst
   * - G4
     - a91d276 (25ca16f)
     - repair after the second global route, diodes, repair after them
     - -0.02
     - -0.02
     - 0.05
     - 0 (4,214 GCells over on the map)
     - not run
     - 2,673,001
     - g4_antennas_global_route.rst
   * - W3
     - 6ab3bbc (25ca16f)
     - sign-off run from the global route on, in W2's clone
     - 0.061
     - 0.00
     - 0.069 (both modes)
     - 0
     - 0
     - 2,620,861 (cells and macros, no taps or fill)
     - w3_signoff.rst
   * - R1
     - f399717 (25ca16f), scratch stage
     - last fixes on W3's routed database, detailed route stopped
     -
     -
     -
     -
     - 1,541 after 8 passes
     -
     - r1_route_fix_trial.rst
   * - S1
     - ae247dc
     - synthesis, flat, with the units kept, and flat with the stock mapping
     -
     -
     -
     -
     -
     - 572,468 (cells, flat)
     - s1_unit_counts.rst
   * - T2, S2
     - 8a5cb1d, then the reduced RTL
     - bench, trace comparison, synthesis
     -
     -
     -
     -
     -
     - 2,395,627 (cells and macros, synthesized)
     - t2_trace_compare.rst, s2_area_after_fixes.rst
   * - M4
     - 8a5cb1d, 0476cb2
     - mutants
     -
     -
     -
     -
     -
     -
     - m4_mutants.rst
   * - G5
     - 0476cb2 flow on W3's netlist (25ca16f), scratch
     - SRAM input buffers at placement, global route stopped; route-ECO upsizing without detailed route; IR with the end feed
     - -0.03 (after the tree)
     - -0.03
     - 0.05
     - 76 (second route)
     - not run
     -
     - g5_placement_buffers.rst
   * - R2
     - f23d244 route ECO on W3's 5_3 database, scratch
     - route ECO: upsizing, setup resizing, detailed route; stopped in the first diode round
     - +0.033 (resizer, before the reroute)
     -
     - 0.07
     -
     - 0 after the timing reroute
     -
     - r2_route_eco_check.rst
   * - G6
     - f23d244 with SRAM input buffers and top edges 0.575 um above a GCell boundary, scratch
     - first global route, repair stopped; diode probe stopped
     - -0.02 (after the tree)
     - -0.02
     - 0.05
     - 127 (first route)
     - not run
     -
     - g6_north_edge_grid.rst
   * - C2
     - eaa1d2d
     - CI in a clean clone: bench, coverage, four-state, placement, early sign-off, floorplan check and cases, mutants
     -
     -
     -
     -
     -
     -
     - c2_ci_fixed_rtl.rst
   * - E1
     - ae247dc RTL with eco/rtl.patch, on W3's routed database, scratch
     - area-limit ECO: cells, reroute, diodes, fill, GDS
     - -14.698
     -
     - 0.062
     -
     - 0
     - 51 cells added, 0 moved
     - e1_eco_trial.rst
   * - E2
     - bde6f6e RTL with both patches
     - cycle-trace comparison of the revisions
     -
     -
     -
     -
     -
     -
     - e2_revision_trace.rst
   * - E3
     - ae247dc RTL with eco/rtl.patch, on W3's routed database, scratch
     - area-limit ECO with the flag split at the slices, routed
     - 0.061
     -
     - 0.069
     -
     - 0
     - 60 cells added, 0 moved
     - e3_eco_route.rst
   * - W4
     - f23d244, then 979fb22, 5501c43 and 565b6e9 (RTL of 0476cb2)
     - make signoff from an empty folder; global route, detailed route, route ECO stopped at 1,432 violations
     - -0.315 (after resizing, extracted)
     - -28.9
     - 0.04
     - 0 (met1 40%)
     - 1,432 (route ECO)
     -
     - w4_signoff.rst
   * - G7
     - 565b6e9 with the SRAM input buffers and the 0.575 um edge offset, scratch
     - second global route with no overflow; repair on its estimates not finished
     - -0.02 (after the tree)
     - -0.02
     - 0.05
     - 0 (both routes)
     - not run
     -
     - g7_buffers_edge_grid.rst
   * - S3
     - b287b4a
     - RTL: the join unit's searches start from registers; bench, trace comparison (T3), synthesis
     -
     -
     -
     -
     -
     - 2,403,373 (synthesized, 46.37%)
     - s3_search_registers.rst
   * - M5
     - b287b4a
     - mutants: 30 of 30, control 17 of 20
     -
     -
     -
     -
     -
     -
     - m5_mutants.rst
   * - W5
     - 47def94, then the route ECO's script of e03cbbb and 35295c1 (RTL of b287b4a)
     - make signoff from an empty folder to the sign-off verdict (FAIL, 25 passed) and the base's own checks; the revision's ECO stopped on DRT-1231
     - -0.705 (sign-off)
     - -18.65
     - 0.048
     - 0 (both routes)
     - 0 (detailed route), drc passes
     - 874,121 (standard cells)
     - w5_signoff.rst
   * - W6
     - 09156e1 with 70ef159 (RTL of b287b4a), no SRAM input buffers
     - to the repair after the diodes; stopped in detailed routing
     - -0.58 (estimates)
     - -13.71
     - 0.07
     - 0 (both routes)
     - not run
     -
     - w6_no_input_buffers.rst
   * - S4, W7
     - 70ef159 (S4's RTL, taken out again in 3ac3110)
     - RTL and trace comparison (T4); W7 to the second global route
     - -2.05 (after the first route's repair)
     -
     -
     - not judged
     - not run
     - 2,407,096 (synthesized, 46.44%)
     - s4_closing_split.rst, w7_closing_split.rst
   * - R3
     - e03cbbb's route ECO on W4's routed database, scratch
     - route ECO's retry; stopped in the second route
     - -0.75 (extracted, before edits)
     -
     - 0.04
     -
     - not finished
     -
     - r3_route_eco_retry.rst
   * - C3
     - 3ac3110
     - CI in a clean clone with an empty HOME: 8 of 8 in 943 s
     -
     -
     -
     -
     -
     -
     - c3_ci.rst
   * - E4
     - 47def94 (RTL of b287b4a) with eco/rtl.patch
     - cycle trace of the revisions: equal with the limit off, 3 flagged records at 4,096
     -
     -
     -
     -
     -
     -
     - e4_revision_trace.rst
   * - S5
     - 5a8f3d8
     - RTL: the close decision and the take leave the closing search; bench, trace comparison (T5), four-state, synthesis
     -
     -
     -
     -
     -
     - 2,408,011 (synthesized, 46.46%)
     - s5_close_take_split.rst
   * - R4, R5
     - cd0021d (R4) and 79f96ed (R5) route ECO on W5's routed database, scratch
     - R4: route after two cleared pins, 1,023 violations left; R5: trial routes, changed nets to 0 violations, antenna nets 164 to 11 in one round; stopped in the second round
     - -0.70 (extracted, before edits)
     -
     - 0.05
     -
     - R5: 0 after each route
     -
     - r4_r5_route_eco_trials.rst
   * - W8, W8a
     - cd0021d (W8 to detailed route; W8a sign-off with the route ECO's edits off); 032b39d (route ECO again, cut off)
     - W8a: SIGNOFF FAIL, 25 passed; failed clocks (port skew 0.586 ns) and record; open antenna (133 nets) and slack
     - -0.451
     -
     - -0.172 (ff)
     -
     - 0 (W8 detailed route)
     - 2,408,011 (synthesized, 46.46%)
     - w8_signoff.rst
   * - E5
     - 032b39d (RTL of 5a8f3d8) with both patches
     - cycle-trace comparison of the revisions: equal with the limit off; at 4,096 pixels 3 flagged records differ only in the rule's fields
     -
     -
     -
     -
     -
     -
     - e5_revision_trace.rst
   * - W9
     - 032b39d, then 91a4601 for the route ECO (RTL of 5a8f3d8), from an empty build folder
     - the steps of make signoff: base SIGNOFF FAIL (25 passed; failed electrical; open antenna, slack), revision SIGNOFF FAIL (26 passed; failed antenna, electrical, record; open slack); --release on the base fails antenna, slack and electrical
     - -0.727 (sign-off)
     - -24.42
     - 0.082 (ff)
     - 0 (both routes)
     - 0 (route ECO), drc passes
     - 871,939 (standard cells)
     - w9_signoff.rst
   * - R6
     - 91a4601, W9's databases, scratch
     - cause of the route ECO's lost setup: its incremental global route detoured resized cells' nets (``_029831_`` 264 to 910 um); with their old guides back and a new route, -0.05 ns and no slew or capacitance pin over; the antenna diode of W9's last round went to another net, and a round in a new session fixed it
     - -0.05 (trial, extracted)
     - -0.23
     - 0.08 (ff)
     -
     - 0
     -
     - r6_route_eco_guides.rst
   * - W10
     - 7858118 (route ECO in passes), a9b9d92 (two-lane make signoff), at ffed4e3 (RTL of 5a8f3d8); W9's stages up to detailed routing
     - route ECO and make signoff: base SIGNOFF OPEN (27 passed; open slack), revision SIGNOFF OPEN (28 passed; open slack); a last stage with pin swaps tried and not kept (-0.025)
     - -0.007 (sign-off)
     - -0.011
     - 0.083 (ff)
     - 0 (W9's routes)
     - 0 (route ECO), drc passes
     - 872,055 (standard cells)
     - w10_signoff.rst
   * - W11
     - a47036f (clock skew stage) at 7492541 (RTL of 5a8f3d8); W10's route ECO database
     - clock skew stage and make signoff: base SIGNOFF PASS (28 passed); revision SIGNOFF PASS (29 passed); --release SIGNOFF PASS on both; scan-shift step failed on a missing chain report of the reused folder and passed when rerun
     - +0.030 (sign-off)
     - 0
     - 0.065 (ff)
     - 0 (W9's routes)
     - 0, drc passes
     - 872,080 (standard cells)
     - w11_signoff.rst
   * - W12
     - 5ffe1fa (RTL of 5a8f3d8), clean clone, empty build folder
     - ``make signoff`` from synthesis: every stage's database equal to W9 to W11's; base SIGNOFF PASS (29 passed, ``lock`` among them), own checks 8 of 8, ``--release`` SIGNOFF PASS (30 passed); revision's ECO ran (60 cells added, none moved); machine shut down during the revision's ``signoff`` run, so no revision verdict
     - +0.030 (sign-off)
     - 0
     - 0.065 (ff)
     - 0
     - 0, drc passes
     - 872,080 (standard cells)
     - w12_release.rst
   * - W13
     - 5ffe1fa, clean clone, empty build folder, new machine
     - ``make signoff`` stopped in the route ECO's second pass; figures up to its first pass equal W12's
     - -0.046 (route ECO's first pass)
     -
     - 0.082
     - 0
     -
     -
     - w13_release.rst
   * - W14
     - 5ffe1fa, clean clone, empty build folder, slower machine
     - ``make signoff`` stopped as the route ECO's second pass began; figures up to its first pass equal W12's, stages 1.5 to 2.1 times as long
     - -0.046 (route ECO's first pass)
     -
     - 0.082
     - 0
     - 0
     -
     - w14_release.rst
   * - W15
     - 635527b, W14's build folder up to the detailed route, W14's machine
     - ``make signoff`` from the route ECO on, 349 min: base SIGNOFF PASS (29 passed, own checks 8 of 8), revision SIGNOFF PASS (30 passed, own checks 4 of 4); route ECO's first pass equal byte for byte to W14's, every later figure equal to W12's; detailed route at three threads equal to W14's at eight; later, at a560792 with M6's bench, ``--release`` SIGNOFF PASS on the base (30 passed) and the revision (31 passed), after ``record`` had failed on the base at 000b571 (close latency 24, recorded 23)
     - +0.030
     -
     - 0.065
     - 0
     - 0
     - 872,080 (standard cells)
     - w15_release.rst
   * - M6
     - 635527b, 5841a0e, 24b0996 (RTL of 5a8f3d8)
     - mutants: 30 of 30, control 17 of 20 before and 20 of 20 after
     -
     -
     -
     -
     -
     -
     - m6_mutants.rst
   * - W16
     - 000b571 (layout inputs and bench of 871469f), clean clone, empty build folder, W14's machine
     - ``make signoff``, stopped in the route ECO when its machine was shut down: every database up to the detailed route equal byte for byte to W14's; no verdict
     - -0.449 (detailed route)
     -
     - -0.159
     - 0
     - 0
     -
     - w16_release.rst
   * - C4
     - 74d54ec, clean clone, empty HOME, W17's machine
     - CI: 8 of 8 in 600 s; coverage 99.874% of lines, mutants 30 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
     - c4_ci.rst
   * - W17
     - 74d54ec (layout inputs and bench of 871469f), clean clone, empty build folder, new machine
     - ``make signoff``: every database equal byte for byte to W14's and W15's; base SIGNOFF PASS (29 passed), own checks 8 of 8; revision: 60 cells added, none moved, own checks 4 of 4, its ``signoff`` step killed for memory and then run alone in the same folder: SIGNOFF PASS (30 passed); ``--release``: SIGNOFF PASS on the base (30 passed) and the revision (31 passed)
     - +0.030
     -
     - 0.065
     - 0
     - 0
     - 872,080 (standard cells)
     - w17_release.rst
   * - S6
     - e3af32a (RTL), with the tail item's mends in a copy
     - synthesis of the mends: 2,410,520 to 2,413,904 um2 against 2,409,884 at most; bench with both mends 15 of 16 (the dot right of a comb, 27 cycles); not laid out
     -
     -
     -
     -
     -
     - 2,409,683 (synthesized, 46.496%, without the mends)
     - s6_tail_mend_area.rst
   * - T6
     - 74d54ec against 7b1f3db
     - cycle-trace comparison on the sustained workload: 13,268 beats equal in data and cycle
     -
     -
     -
     -
     -
     -
     - w18_crossings.rst
   * - W18
     - 7b1f3db, clean clone, empty build folder, W17's machine
     - ``make signoff``: base SIGNOFF FAIL, 28 passed, failed slack (setup -0.102 ns at ss, one endpoint); revision: 57 cells added, none moved, SIGNOFF FAIL, 29 passed, failed slack (-0.123 ns, same path), own checks 3 of 3; 275 min
     - -0.102 (sign-off)
     - -0.102
     - 0.088 (ff)
     - 0
     - 0, drc passes
     - 877,422 (standard cells)
     - w18_crossings.rst
   * - C5
     - 930729a, clean clone, empty HOME, W18's machine
     - CI: 8 of 8 in 769 s; mutants 100% caught
     -
     -
     -
     -
     -
     -
     - c5_ci.rst
   * - W19
     - 3e259e7, clean clone, empty build folder, W18's machine
     - ``make signoff``, cut off during detailed routing when its machine was shut down; global route WNS -0.59, TNS -17.5, overflow 0; no verdict
     - -0.59 (global route)
     - -17.5
     -
     - 0
     -
     - 2,406,387 (synthesized)
     - w19_cut_off.rst
   * - S7
     - e59075c (RTL of 12099c1)
     - area given back and the tail item's mends: synthesis 2,383,809 um2 (46.00%); bench 16 of 16, worst close 24; trace comparison with 74d54ec equal (13,268 beats); review cases: tail_right_of_runs passes, tail_comb 75 cycles
     -
     -
     -
     -
     -
     - 2,383,809 (synthesized)
     - s7_tail_mends.rst
   * - C6
     - e59075c, clean clone, empty HOME, W20's machine
     - CI: 8 of 8 in 629 s; mutants 29 of 30, control 18 of 20
     -
     -
     -
     -
     -
     -
     - c6_ci.rst
   * - M7
     - e59075c, 6d7625c, 94c2e36 (RTL of 12099c1)
     - mutants: 29 of 30, control 18 of 20 before and 30 of 30, 20 of 20 after
     -
     -
     -
     -
     -
     -
     - m7_mutants.rst
   * - R7
     - 6dde185 (RTL of 12099c1)
     - review cases: null_id_tail 27 cycles at worst (8 of 9 scenes late), full_window_folds 28 (28 of 36 late); 1 of 7 cases pass
     -
     -
     -
     -
     -
     -
     - r7_review_cases.rst
   * - W20
     - e59075c, clean clone, empty build folder, W20's machine
     - ``make signoff``, stopped in global routing after its incremental route ran 89 min; overflow 673 and 515 at the channel's west mouth; no verdict
     - -2.82 (second global route)
     - -197
     -
     - 515
     -
     - 2,383,809 (synthesized)
     - w20_stopped.rst
   * - G8
     - c2b7361 with a soft blockage over the central channel's west mouth
     - placement to detailed route: overflow 0 at both global routes, 5_2 setup +0.16 ns, detailed route 0 violations
     - +0.16 (global route)
     - 0
     - -0.07 (5_2)
     - 0
     - 0 (detailed route)
     - 2,719,976 (cells and macros at 5_1)
     - g8_channel_mouth.rst
   * - S8
     - 9ec58c2, 794f65a (RTL of 9ec58c2)
     - tail item repairs: line ended by a start gives one record; bench 16 of 16 in both revisions, worst close 24; synthesis 2,408,938 um2 (46.48%); review cases: wide_tail 40 cycles back to back; trace comparison with 74d54ec equal in data, last 170 records 3 cycles earlier
     -
     -
     -
     -
     -
     - 2,408,938 (synthesized)
     - s8_tail_item_repairs.rst
   * - W21
     - 9ec58c2, clean clone, empty build folder
     - ``make signoff``, stopped in the first global route's repair; placement repair -1.09, clock tree -0.61, overflow 6,639; no verdict
     - -0.61 (clock tree)
     - -363
     - +0.04 (4_2)
     - 6,639
     -
     - 2,408,938 (synthesized)
     - w21_stopped.rst
   * - M8
     - 794f65a, ae84e33 (RTL of 9ec58c2)
     - mutants: 26 of 30, control 18 of 20 before and 30 of 30, 20 of 20 after
     -
     -
     -
     -
     -
     -
     - m8_mutants.rst
   * - C7
     - ccef0b0, clean clone, empty HOME
     - CI: 8 of 8 in 702 s; mutants 30 of 30, control 20 of 20
     -
     -
     -
     -
     -
     -
     - c7_ci.rst
   * - S9
     - b85dec9, f58cafa (cases)
     - early closes of shapes of one run: bench 16 of 16 in both revisions, worst close 24; bench-entries 40 scenes at 16 and 64 entries, worst 22; review cases: gap_dot_many_right 28 cycles; mutants 30 of 30, control 20 of 20; synthesis 2,408,515 um2 (46.47%)
     -
     -
     -
     -
     -
     - 2,408,515 (synthesized)
     - s9_shapes_of_one_run.rst
   * - G9
     - 33619df
     - clock tree (``4_2``), placement trial
     - -0.37
     - -38
     - +0.05 (4_2)
     - not run
     -
     - 2,406,712 (synthesized)
     - g9_placement_trials.rst
   * - G9
     - 582db5a
     - first global route, stopped in its repair
     - -0.43 (clock tree)
     - -258
     - +0.05 (4_2)
     - 107
     -
     - 2,409,841 (synthesized)
     - g9_placement_trials.rst
   * - G9
     - ae087cb
     - clock tree (``4_2``), placement trial
     - -0.85
     - -78
     - +0.05 (4_2)
     - not run
     -
     - 2,408,515 (synthesized, b85dec9)
     - g9_placement_trials.rst
   * - C8
     - 0dd3f97, clean clone, empty HOME
     - CI: 9 of 9 in 728 s (bench-entries added); mutants 29 of 30, control 20 of 20, survivor 29 answered by 5d32fd7
     -
     -
     -
     -
     -
     - 2,407,099 (synthesized)
     - c8_ci.rst
   * - G10
     - 5c1d135 (join unit region, run queue writes from registers)
     - global repair (``5_2``), placement trial
     - -0.90 (5_2); -0.21 at the clock tree
     - -29.8
     - +0.06 (5_2)
     - 0 (both routes)
     -
     - 2,745,692 (cells and macros at 5_2)
     - g10_join_region.rst
   * - C9
     - 8875c2e, clean clone, empty HOME
     - CI: 8 of 9 in 739 s, check-floorplan failed at 46.52% starting utilization; the run queue change taken back in 1fdb18e
     -
     -
     -
     -
     -
     - 2,411,090 (synthesized)
     - c9_ci.rst
   * - T3
     - ba1c928 against 74d54ec, both revisions
     - trace comparison
     -
     -
     -
     -
     -
     -
     - t3_trace_compare.rst
   * - W22
     - ba1c928, clean clone, ``make signoff NUM_CORES=8``
     - first global route (``5_1``), stopped in its repair
     - -0.17 (4_2); -5.11 on the first route's estimates
     - -2.88 (4_2)
     - +0.05 (4_2)
     - 385 (first route)
     - not run
     - 2,407,099 (synthesized)
     - w22_stopped.rst
   * - G11 D
     - ba1c928, met1 and met2 held back 30% and 25%
     - global repair (``5_2``), detailed route
     - -2.34 (5_2)
     - -88.9 (5_2)
     - +0.02 (5_2)
     - 0 (both routes)
     - 9,580 after the ninth pass, not finished
     - 2,753,520 (cells and macros at 5_2)
     - g11_route_layers.rst
   * - G11 E
     - ba1c928, D and the tail item's list in the join unit's region (0f4c515)
     - global repair (``5_2``), detailed route (two passes)
     - -0.19 (5_2); -0.25 at the clock tree
     - -3.85 (5_2)
     - +0.04 (5_2)
     - 0 (both routes)
     - 97,268 after the third pass, not finished
     - 2,726,847 (cells and macros at 5_2)
     - g11_route_layers.rst
   * - M9
     - 752cdc0, 53f5019
     - bench, coverage, mutants: 30 of 30, control 20 of 20; faults on the saturation bit
       of the area sum and of the open ends' fold sum caught by new cases
     -
     -
     -
     -
     -
     -
     - m9_saturation_bits.rst
   * - C10
     - c7479c7, clean clone, empty HOME
     - CI: 9 of 9 in 875 s; mutants 30 of 30, control 20 of 20
     -
     -
     -
     -
     -
     - 2,407,099 (synthesized)
     - c10_ci.rst
   * - G12
     - 9c91580's netlist at a170e47, five placement trials
     - clock tree (``4_2``); one site of padding, and a 700 um join unit region (D), route
       without overflow with 40% of met1 and 35% of met2 held back; the tree takes D
     - -0.15 (D, 4_2); -0.18 (C)
     - -5.32 (D)
     - +0.05 (4_2)
     - 0 (D); 193 (A, the tree before)
     - not run
     -
     - g12_padding_region.rst
   * - T4
     - 6304835 (RTL of ba1c928) against 74d54ec, both revisions
     - trace comparison: same records, the last 170 three cycles earlier (5a13612);
       ``make eco-trace`` passes
     -
     -
     -
     -
     -
     -
     - t4_trace_compare.rst
   * - W23
     - 6304835, clean clone, ``make signoff NUM_CORES=8``
     - first global route (``5_1``), stopped in its setup repair for W24
     - -1.87 (5_1, during repair); -0.18 at the clock tree
     - -660
     - +0.05 (4_2)
     - 0 (first route)
     - not run
     - 2,407,099 (synthesized)
     - g12_padding_region.rst
   * - C11
     - 3e179c9, clean clone, empty HOME
     - CI: 9 of 9 in 1,054 s beside W24; mutants 30 of 30, control 20 of 20; utilization 50.5%
       after placement
     -
     -
     -
     -
     -
     - 2,407,099 (synthesized)
     - c11_ci.rst
   * - R8
     - 3e179c9 (RTL of ba1c928)
     - ``make review-cases``: n1_split_teeth 360 cycles, n3c_held_rename 29,
       gap_dot_many_right 28, gap_dot_many_right_16 27, shared_low_bits_16 27,
       shared_low_bits_64 61 (misses); wide_tail 20 and gap_dot_few_shapes 22 (pass)
     -
     -
     -
     -
     -
     -
     - r8_review_cases.rst
   * - W24
     - 3e179c9, clean clone, ``make signoff NUM_CORES=8``
     - detailed route (``5_3``), cut off in the second detailed route's fourth pass when its
       machine was shut down; first detailed route stopped after nine passes, global repair
       run again at 2b8359b with a fresh route first
     - -1.38 (second 5_2); -0.54 (first 5_2); -0.15 at the clock tree
     - -50.3 (second 5_2)
     - +0.06 (second 5_2)
     - 0 (every route)
     - 2,672 after the first route's ninth pass; 46,961 after the second's third
     - 2,761,032 (cells and macros at the second 5_2)
     - w24_signoff.rst
   * - G13
     - W25's databases (layout inputs of 3e179c9), scratch probes and trial stages
     - global route and the first detailed passes at three layer reserves; repair after
       diodes in one session (EST-0104 each time); two sites of padding: 4,734 violations
       after the fourth detailed pass against 8,968 with one
     - -0.97 (5_2, two sites, 0df2e94); -1.45 (5_2, one site)
     - -1,082 (two sites); -104 (one site)
     - +0.07 (two sites)
     - 0 (every route)
     - 4,734 after four passes (two sites), 8,968 (one site)
     -
     - g13_routing_trials.rst
   * - W25
     - 5df1fb3 to d5cf97b, empty build folder, new machine; detailed route on the two-site
       trial (0df2e94, ``GPL_PAD_SITES=2``)
     - one site: to the global repair (-1.36 ns at d5cf97b); two sites: detailed route clean
       in 35 minutes (12 passes), then ``make signoff NUM_CORES=8 GPL_PAD_SITES=2`` from the
       route ECO on (-1.284 ns after its three passes, -1.086 ns after the clock skew
       stage): base SIGNOFF FAIL (26 passed; slack, clocks), own checks 7 of 8; revision
       SIGNOFF FAIL (24 passed; gatesim, equiv, rtl, slack, clocks), own checks 2 of 4;
       the tree's
       settings: global repair -0.92 ns, TNS -63.0 ns, detailed route clean in 37 minutes
     - -1.085 (two sites, sign-off)
     - -46.3 (one site, 5_2 at d5cf97b)
     - +0.087 (two sites, sign-off)
     - 0 (every route)
     - 0, drc passes (two sites)
     - 904,380 (standard cells, two sites, sign-off)
     - w25_global_repair.rst
