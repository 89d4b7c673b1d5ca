S5: the close decision and the item's take leave the closing search
===================================================================

Cause
-----

W5 missed setup at ss by 0.705 ns on extracted wires, and the worst endpoints were the
join unit's ``close_low``, ``close_high`` and ``next_close`` (38 of the 58 that missed). The
worst path, read in the sign-off report (``timing/func/ss_100C_1v60/setup.rpt``), starts at
``joiner.next_close_valid`` and spends 6.7 ns forming the close decision, the decision stage's
``consume``, the handshake ``j1_ready`` and the item's ``take``. It then spreads ``take``
through a buffer tree over the 256 bits of the added closes, and runs the 256-bit closing
search (2.5 ns) into the one-hot registers. S4 had taken only the close decision off the
search, and W7 showed that the take path then bound in the same way.

Change
------

The closing search no longer reads ``closing_next``. Two searches run on registered maps and
on the item's own fields, which the matcher registers:

* ``left_search``, the closing map without the ID on offer (the map's lowest, which the
  one-hot registers ``close_high`` and ``close_low`` select);
* ``added_search``, the IDs that the item on offer would add: the IDs that the previous line
  left and this line has not continued at a line end, and those outside the exclude list at a
  tail item.

Beside the searches, ``added_search`` is compared with ``left_search`` and with the ID on offer.
The close decision and ``take`` then pick the next close among the two results, the ID on offer
and none, with a few 9-bit multiplexers. The result equals the old search of ``closing_next``
only while the ID on offer is the lowest of the closing map and is never among the IDs that
the same cycle adds. Three assertions in the join unit check both on every cycle of every
bench test.

Each assertion was seen to fail on a modified copy of the join unit, built with the bench as
in ``scripts/trace_compare.sh`` and run on the ``events`` and ``workload`` tests:

.. list-table::
   :header-rows: 1

   * - Modified copy
     - Message
   * - The ID on offer is added to the closing map as it closes
     - ``Assertion failed in contour_tracer_tb.dut.joiner: an ID on offer is added to the
       closing map as it closes``
   * - The ID on offer stays in ``closing_left``
     - ``next close 00 (0001, 0001) is not the lowest of ...``
   * - A close always sets the valid bit of the next close
     - ``next_close_valid 1 with closing map 0000...0000`` (``events`` only)

Results
-------

* ``make bench``: lock, design and 16 of 16 tests pass, latency 23 cycles, 16 pixels a cycle.
* Trace comparison against S3 (``scripts/trace_compare.sh HEAD``, T5):
  ``TRACE MATCH: 13268 beats equal in data and cycle``.
* ``make fourstate``: ``FOURSTATE PASS: 3085 checks, every control output known`` (Icarus runs
  the committed file, assertions included).
* Synthesis (the flow's, in a scratch folder): 74,435 cells and 2,408,011 um2, 46.46% of the
  frozen core (S3: 73,279 cells and 2,403,373 um2). The assertions leave no cells.

The two netlists were timed at ss with no wires (OpenSTA, ``sky130_fd_sc_hd__ss_100C_1v60``),
as a check of logic depth only. Worst slack into ``joiner.close_*``, by start:

.. list-table::
   :header-rows: 1

   * - Start
     - S3 (ns)
     - S5 (ns)
   * - ``joiner.next_close_valid``
     - 4.23
     - 6.28
   * - ``joiner.d_valid``
     - 4.01
     - 5.98
   * - ``matcher.ev_valid``
     - 5.53
     - 7.80
   * - ``matcher.ev_exclude``
     - 3.65
     - 4.11
   * - ``joiner.closing``
     - 7.35
     - 5.27
   * - ``joiner.close_high``
     - 6.57
     - 4.70

The paths from the close decision and the handshake gain about 2 ns. The searches' own loops
(``closing`` and ``close_high`` back to the one-hot registers) lose up to 2 ns to the compare
after the searches, but start from registers beside each other. Whether that holds on placed
and routed wires is shown by the next whole run.
