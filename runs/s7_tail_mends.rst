S7: the tail item's mends within the frozen outline
===================================================

S6 found that the tail item's two mends grew the netlist past the frozen core's bound. Four
commits since 3e259e7 give area back and then add the mends:

* b1c4be7 gives back 27,325 um2 of synthesized area without a change at the ports
  (2,406,387 to 2,379,062 um2). The forwarded record is loaded into the capture register, the
  fold-only fields come from the last record stage, data registers that are read only beside
  a valid bit lose their reset, the run length comes from the end points, each comparator
  lane compares the signed difference on both sides, and the nine offset products use a
  radix-4 Booth function. The comparator lanes were compared over all 2^24 inputs and the
  Booth function on 35.8 million cases. No formal proof of the Booth function was run.
* 12099c1 adds the mends. The tail item lists only the window runs that the line's remaining
  runs can still reach, and it goes ahead of unread previous runs when they are the previous
  line's last stretch of one fragment ID and a run of it is in the window.
* f838310 and e59075c add the bench's latency cases for both and state the figures.

Results at e59075c
------------------

Synthesis gives 2,383,809 um2, 46.00% of the frozen core (C6's floorplan check, bound 46 +-
0.5). ``make bench`` passes 16 of 16 with a worst close of 24 cycles (C6). The latency cases
of f838310 fail on 3e259e7 (31 cycles behind the nine-shape merge) and on a copy with the
stretch condition held at 0 (74 cycles behind 60 teeth).

The cycle-trace comparison with release 1.0 on the sustained workload was run at e59075c::

   bash scripts/trace_compare.sh 74d54ec e59075c
   TRACE MATCH: 13268 beats equal in data and cycle

``make review-cases`` at e59075c::

   MISS n1_split_teeth: split line 377 cycles against 256 by the count, 15 of the stretch's 24 lines flagged overflow
   MISS n3c_held_rename: close latency 29 cycles, limit 24
   MISS full_window_tail: close latency 26 cycles, limit 24
   PASS tail_right_of_runs: every timed close within 24 cycles
   MISS tail_comb: close latency 75 cycles, limit 24

.. list-table::
   :header-rows: 1

   * - Case
     - before (matcher of 1fa2c2f)
     - e59075c
   * - ``tail_right_of_runs``
     - 31
     - 24 at most (PASS)
   * - ``tail_comb`` (dot right of 60 teeth)
     - 81
     - 75
   * - dot left of 9 to 60 teeth (``test=latency``)
     - 23 to 74
     - 20
   * - ``full_window_tail``
     - 27
     - 26

The figures before the mends are those of ``make review-cases`` at 1fa2c2f, whose matcher
3e259e7 keeps, and of the comb cases of ``test=latency`` played on 3e259e7's RTL. The dot
right of a comb still waits for the comb's reads, since the tail item goes early
only when the unread runs are one fragment's stretch and the dot is the last previous run.
``signoff/pending`` lists it with the other close-latency misses.
