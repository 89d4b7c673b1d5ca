S6: mends of the tail item against the frozen outline
====================================================

Cause
-----

Two close-latency misses were found after release 1.0, both in the matcher's tail item
(``tail_right_of_runs`` and ``tail_comb`` in ``make review-cases``):

* The exclude list names every previous run left in the window, also runs that lie right of
  every run still to come on the line. A dot at x 254 above a one-word line whose single run
  merges nine shapes in word 0 closes at the line end, 31 cycles after it.
* The tail item waits until the previous line is read to its end. Under a last run that
  touches a comb of 60 teeth, the window refills one read a cycle as each hole event
  consumes a tooth, and a dot beside the comb leaves after 74 cycles (81 with the dot right of
  the run).

Mends tried
-----------

Both mends were written on the RTL of release 1.0 (74d54ec) and simulated with the bench and
with cases of their own:

* Mend 1 lists a window run only when its start x is at most one above the end x of the
  line's last remaining run. That end x comes from the current or next run, or from a new
  register in the run queue that keeps the end x of the last run ahead of its newest line end.
* Mend 2 lets the tail item go while only the previous line's last stretch of runs with one
  fragment ID is unread and a run of that stretch is in the window. The line buffer keeps,
  for each half, the index at which that stretch begins.

With both, every bench case passes except the dot right of the comb, and the cycle-trace
comparison with 74d54ec on the sustained workload is equal (13,268 beats). Close latency, in
cycles:

.. list-table::
   :header-rows: 1

   * - Case
     - 74d54ec
     - Both mends
   * - dot right of eight continued shapes
     - 29
     - 23
   * - dot right of a single run that merges nine shapes
     - 31
     - 24
   * - dot left of a comb of 9, 10, 12, 16, 30, 60 teeth
     - 23, 24, 26, 30, 44, 74
     - 20 each
   * - dot right of a comb of 12 and 60 teeth
     - 33, 81
     - 27, 75
   * - comb whose unread teeth carry two fragments, 20 and 58 teeth
     - 34, 72
     - 25, 44

Area
----

The floorplan check holds the synthesized cells and macros to 46.5% of the core at most
(4,569.18 x 1,134.24 um in the placed database), 2,409,884 um2. Each figure is the flow's own
synthesis (``make synth``), summed over the cells as ``make check-floorplan`` does:

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized (um2)
     - Starting utilization
   * - 74d54ec
     - 2,408,011
     - 46.464%
   * - e3af32a (held words without reset)
     - 2,409,683
     - 46.496%
   * - 74d54ec with both mends
     - 2,413,725
     - 46.574%
   * - e3af32a with mend 1 alone
     - about 2,412,900
     - 46.558%
   * - e3af32a with mend 2 alone
     - 2,412,385
     - 46.548%
   * - e3af32a with mend 1 on word indexes and shared comparators, alone
     - 2,410,520
     - 46.512%
   * - e3af32a with that mend 1 and mend 2
     - 2,413,904
     - 46.578%

Mend 2 adds only about 20 flip-flops, but its term in the tail decision changes how synthesis
maps the matcher's whole decision logic, and small changes of the RTL move the total by about
1,000 um2 either way. With about 200 um2 left below the bound, neither mend fits the frozen
outline, so neither is in the RTL. Both misses are listed in ``signoff/pending``.

Not run
-------

No layout was built with either mend, and the mutant check and coverage were not run on
them. A mend that fits needs area given back elsewhere in the block first.
