S3: the join unit's searches start from registers
=================================================

Cause
-----

W4's route ECO read the fixed RTL of 0476cb2 at -0.75 ns on extracted wires at ss, and every
one of the 40 worst endpoints was in the join unit. Three paths were read in full from W4's
routed database with the stage's slow parasitics (``5_4_slow.spef``):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Where the time went
   * - ``joiner.next_free[7]`` to ``joiner.next_free[4]``
     - -0.75
     - the 8-to-256 decode of the offered ID ahead of the free search (a ``nor2_1`` at
       1.48 ns on a net of ten loads)
   * - ``matcher.ev_exclude[18]`` to ``joiner.next_close[5]``
     - -0.74
     - the eight 8-bit compares of the tail item's exclude list against every ID, about
       5 ns in the first seven cells, ahead of the closing search
   * - ``joiner.map_pending`` to ``joiner.close_low[14]``
     - -0.71
     - the pending flag's fanout to 256 map bits, which carried two delay cells of the hold
       repair (1.76 ns)

Change
------

Each is re-encoded without a change of cycle:

* The offered free ID is also held as a row and column one-hot (``free_high``,
  ``free_low``), loaded with ``next_free``. The free search and the allocation take its bit
  from them.
* The map change's row one-hot (``map_high``) is empty when no change is pending, so the
  pending flag's register is gone.
* The matcher sends the exclude list with each slot's high nibble decoded and the slot's
  valid bit folded in (``ev_exclude`` grows from 64 to 160 bits). The join unit compares
  only the low nibble.

Results
-------

* Bench: 16 of 16 (``make bench``), latency 23 cycles, 16 pixels a cycle.
* Trace comparison against 903be3f (``scripts/trace_compare.sh 903be3f``, T3): ``TRACE MATCH:
  13268 beats equal in data and cycle``.
* ``make fourstate``: ``FOURSTATE PASS: 3085 checks, every control output known``.
* Synthesis (``make synth``, flow mapping): 73,279 cells, 2,403,373 um2, 46.37% of the
  frozen core (limit 46.5). S2 had 71,779 cells and 2,395,627 um2.

Two other encodings were synthesized in scratch folders and not taken. A full 256-bit
exclude mask decoded in the matcher came to 2,412,171 um2 (46.54%, over the limit), and the
first two changes alone to 2,403,802 um2.
