A1: throughput at the limit
===========================

Run M2's probe found lines that cost exactly 256 cycles by the
specification's count overflowing the run queue. A scratch copy of the bench
with a probe on the matcher and join unit (RTL of c170700, RENAME_ENTRIES 16)
sorted every cycle in which the join unit issued nothing while the run queue
held entries. Records were not checked in these scratch runs.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Count
     - Cycles used
     - Line start
     - Window empty
     - Result
   * - vertical stripes, 255 continues
     - 256
     - 257
     - 1
     - 0
     - queue grows one entry a line
   * - ladders with hole merges
     - 256
     - 257
     - 1
     - 0
     - drops from line 39
   * - grids, bars over 8 teeth
     - 256
     - 257
     - 1
     - 0
     - drops from line 16
   * - U shapes, 2 closes a line
     - 256
     - 256
     - 1
     - 0
     - stable (closes fill the idle cycle)
   * - W shapes, 4 folds and 4 closes
     - 256
     - 263
     - 1
     - 4
     - drops from line 13
   * - 8 neighbours closing together
     - 256
     - 259 to 260
     - 1
     - 4 to 5
     - drops from line 15

Two losses are outside the specification's count, both in the matcher:

- Line start, one cycle a line. At a line end the window is cleared and the
  read of entry 0 of the line just finished is issued in that cycle, so the
  next line's first run finds the window empty for a cycle. A line end thus
  costs two cycles. A close can fill that cycle, which hides the loss on
  lines with closes.
- Window running empty. A previous run that no current run touches costs no
  event but still costs a read, and reads run at most four ahead. Where such
  runs sit among runs that continue, the window can lose more runs in a cycle
  than one read brings back.

The join unit, close placement and the merge wait behaved as specified: G2
waits took one cycle each, and closes cost a cycle unless they fell in an
idle cycle.

Proposed fixes, neither made nor timed: issue the read of entry 0 when the
line-end marker reaches the queue head and load it into the first slot at the
line end (keeping today's read for one-run and one-word lines, whose entry 0
may not be written yet); and a prefetch of about four entries behind the
four-run window, refilled two a cycle. The second changes the planned window
and needs the design review again. Until then the interface counts the line
end as two cycles and warns about untouched previous runs.
