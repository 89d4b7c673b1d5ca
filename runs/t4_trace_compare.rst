T4: cycle-trace comparison of the laid-out tree against release 1.0
===================================================================

The RTL and the revision's patch of the layout runs W23 and W24 are those of ba1c928, which T3
compared. T4 ran the comparison again at 6304835, in a scratch checkout, with
``scripts/trace_compare.sh`` on the sustained workload (``test=workload``, 12.5 ns clock),
Verilator on four threads, under a minute a run.

.. list-table::
   :header-rows: 1

   * - Old RTL
     - Result
   * - 74d54ec (release 1.0)
     - ``TRACE FAIL``: the same 3,317 records in the same order; from line 12,589 of 13,268
       beats (cycle 71,005 on), the last 170 records leave 3 cycles earlier
   * - 5a13612
     - ``TRACE MATCH: 13268 beats equal in data and cycle``
   * - 5a13612's parent (8962eb3)
     - ``TRACE FAIL``, the same difference as against 74d54ec

The one difference from release 1.0 is therefore 5a13612's: the tail item goes once every
unread previous run is one of the line buffer's kept runs. T3's record gives the two last rows
the other way round; this run shows the match against 5a13612 itself. The mends of the
resets' held words (e3af32a), of the line that the next start ends (8962eb3) and of the early
closes beside folds are not exercised by this workload: their cases are ``test=reset_apb``,
``test=reset_px``, ``test=events`` and ``test=latency``.

``make eco-trace`` at 6304835 plays the limited workload on the area-limit revision and its
base (1 min 43 s)::

   TRACE MATCH: 13268 beats equal in data and cycle
   TRACE LIMIT PASS: 3317 records, 3 differ only in flag_oversize, sum_dx2, sum_dy2, sum_dxdy
   TRACE LIMIT FAIL: record 0 differs in area

The last line is the field check on a stream with one area bit changed, which must fail.
Not compared: any gate-level netlist.
