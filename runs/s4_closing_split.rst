S4: the close decision leaves the closing search
================================================

Cause
-----

With S3's registers the worst setup paths at ss on the global routes of W5 and W6 (after
their repair after the diodes) all end at ``joiner.close_low`` and ``joiner.close_high``:
-0.36 ns (W5) and -0.58 ns (W6) on the estimates, with the flow's margin of 0.3 ns still
unmet. The path of W6, read in ``5_2_setup.rpt``, starts at ``joiner.next_close_valid``,
forms the close decision (``close_issue``), spreads it over the 256-bit close mask through a
tree of ``buf_16`` cells, clears the offered ID in the closing map and then runs the 256-bit
closing search, 12.2 ns of logic in one cycle. The decision, the mask and the search form a
loop through the search's own registers, so skew cannot help it.

Change
------

The search runs on the map without the decision (``closing_keep``, the closing map with the
line's new closes) and on the same map without the offered ID, and the decision picks one
of the two results at the end. The two maps differ only in the offered ID's row of sixteen,
so each row is searched once, the offered row once more without the ID, and two searches
over the sixteen rows' results give the two answers. The close mask now only clears the
closing and flag maps' registers. The change keeps every cycle.

Results
-------

* Bench: 16 of 16 (``make bench``), latency 23 cycles, 16 pixels a cycle.
* Trace comparison against the previous commit (``scripts/trace_compare.sh HEAD``, T4):
  ``TRACE MATCH: 13268 beats equal in data and cycle``.
* ``make fourstate``: passes.
* Synthesis (``make synth``): 74,118 cells, 2,407,096 um2, 46.44% of the frozen core
  (limit 46.5).

Two other forms were synthesized in scratch folders and not taken: two full 256-bit searches
with a 256-bit select of the next map came to 2,411,687 um2 (46.53%), and with the next map
cleared by the mask to 2,411,145 um2 (46.52%), both over the limit.

Outcome
-------

W7 took this change through placement, the tree and the first global route, beside W5
without it (``runs/w7_closing_split.rst``). It was no better there, and the change was
taken out of the RTL again: the RTL of the checkout is S3's.
