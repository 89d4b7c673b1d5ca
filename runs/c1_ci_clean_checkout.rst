C1: CI on a clean checkout
==========================

``.ci/run`` ran on a fresh clone of commit 6a3dc63 with an empty HOME and an
empty build folder, 13 min 56 s on this machine::

   6 passed, 0 failed

The steps and what each printed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - bench
     - lock 2 of 2, design 14 of 14, bench 15 of 15 items (26 s);
       bench_pixels_per_cycle 16, bench_close_latency_cycles 21
   * - check-place
     - synthesis, floorplan, global and detailed placement; no SDC name
       unmatched, no unconstrained endpoint, no floating supply
   * - early
     - lock, exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23,
       placement 2 of 2; 61,522 timed endpoints, 12 exceptions
   * - check-floorplan
     - all passed, utilization 52.6%, 11,201 scan flops
   * - check-floorplan-cases
     - each damaged case rejected (below)
   * - mutants (beside the flow, six cores)
     - 28 of 30 caught (93.3%), control 14 of 20 (70%), 341 s

The floorplan check failed, as it must, on both damaged databases::

   Case floorplan_pin_moved
   FAIL pix_* on the north edge x 100 to 700 {pix_valid at 400.4 0.0 met2}
   Case floorplan_turned_macro
   FAIL fragment_table.table_slice\[4\].memory.macro R0 (wanted MX), read edge toward the channel
   FAIL outer channels 25.7 and -370.4 um (at least 25)
   FAIL no cell within 5 um of a macro (182 found)

Eight mutants survived on the RTL of c170700: 11 (reset synchronizer's
test-mode bypass), 30 (matcher skip comparison), 91, 92, 94 and 105 (join
unit group and held-entry control), 96 (comparator input valid not reset)
and 104 (run queue frame-first marker). Both bars pass; each survivor still
needs a better test.

C2: CI after content stamps and coverage
----------------------------------------

The same test on a fresh clone of commit 26a12fa, which adds content stamps
to the flow, the coverage step and the cases of run M2, took 15 min 45 s::

   7 passed, 0 failed

Coverage gave lines 99.4% and branches 98.7%. The mutants gave 29 of 30
(96.7%) and 16 of 20 in control logic (80%), with survivors 30, 91, 92, 94
and 104 as in M2. The floorplan check passed on the placed database and
failed on both damaged cases with the same lines as in C1.

C3: CI with the four-state check
--------------------------------

A fresh clone of commit 4619cde, which adds the four-state check to CI, took
14 min 54 s with an empty HOME::

   FOURSTATE PASS: 3085 checks, every control output known
   8 passed, 0 failed
