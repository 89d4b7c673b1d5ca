Contour tracer design review
============================

The architecture was reviewed before any design work by reviewers who had no part in it and
read only the requirements and the architecture. They worked concrete cases through it from
three sides (ordinary operation, limits and mode changes, budgets), recomputed its budgets
and reported only faults that they could show with a failing case. The architecture was
fixed for each finding, R1 to R10.

A second reading of the fixed architecture found five more faults, S1 to S5, all by working
cases by hand.

A test named ``test=NAME`` is a run of the testbench (*Contour tracer specification*,
Verification). The testbench results are for the RTL at commit 1ce246f.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result at 1ce246f
   * - R1
     - An arch with three one-pixel dots between its legs gives a continue, three starts and
       a continue on one line, both continues on the arch. The second read the arch's record
       before the first had written it, and four pixels were lost with their moments.
     - high
     - Every operation in A1 to A5 compares its fragment with the A6 write and takes the
       written record and anchor on a match.
     - ``test=events``, zero to six operations between two on one fragment, and
       ``test=workload``
     - pass
   * - R2
     - In a W, a merge folded the absorbed arm two cycles after an operation on it, before
       that operation had written, so one run was missing from the merged record.
     - high
     - A merge waits while an operation on the absorbed fragment is less than three cycles
       ahead, at most two cycles.
     - ``test=events`` (W, ∩ around a dot), ``test=latency``, ``test=workload`` counts the
       waits
     - pass
   * - R3
     - With one-word lines and no gap, a vertical scratch read a stale line-buffer entry
       from two lines back, started a new fragment on every line and leaked IDs until the
       free map was empty.
     - high
     - The line buffer returns a pending write in place of the macro's data when the read
       address matches, and the macro's same-address read is never used.
     - ``test=linebuffer``
     - pass
   * - R4
     - Six dots closing in six consecutive cycles overran the four-record queue, and the
       fifth record and its ID were lost.
     - high
     - A close is issued only against a free record-queue credit. Waiting fragments keep
       their records and IDs, and an exhausted free map is flagged.
     - ``test=backpressure``
     - pass
   * - R5
     - A comb of 200 teeth over 200 dots needed 400 events where the requirements allow 200
       cycles, and a comb of five teeth closing at a line end left after 25 cycles.
     - high
     - Presence maps of the previous and current line. A passed previous run costs nothing,
       a hole closure counts as a merge, and a fragment closes once at the line end.
     - ``test=workload`` (16 pixels per cycle), ``test=latency`` (comb of eight teeth)
     - pass
   * - R6
     - A shape's run dropped on an overflow line left the part below it as a clean record,
       so half a defect was reported as a whole one.
     - high
     - Each record touched by the line after an overflow line is flagged too, starts
       included.
     - ``test=overflow``
     - pass
   * - R7
     - Rename entries lived for two lines, so 17 U shapes closing on each of two lines
       filled the 32 entries at the 16th merge of the second line.
     - medium
     - An entry is held into the next line only when the absorbed fragment already had
       current runs, and a held entry counts against that line.
     - ``test=overflow`` with ``RENAME_ENTRIES`` 16, 16 merges on a line and one more
     - pass
   * - R8
     - A fragment past the later revision's area limit, given runs in consecutive cycles,
       kept changing its second-order moments one operation late, because forwarding went
       round the gate at A6.
     - medium
     - One update enable per moment group at A5's result, shared with saturation, so the
       forwarded and the written values agree.
     - the later revision's testbench, back-to-back runs past each limit
     - not run yet
   * - R9
     - After a reset of one domain alone, whether the configuration reloaded depended on
       whether an even or odd number of transfers had gone before, so the pixel domain could
       stay disabled while APB read back enabled.
     - medium
     - After either reset, one transfer is forced in each direction before the pixel domain
       accepts a line.
     - ``test=reset_px``, ``test=reset_apb``
     - pass
   * - R10
     - With its read edge north in the south-west corner, the line buffer had 48 write-port
       pins facing the die edges.
     - medium
     - Routing channels of at least 25 um on its west and south sides.
     - floorplan check, placement run
     - channels of 25.0 and 27.3 um held by the floorplan check on runs P2 and P3; global
       routing with no overflow around the macro (G2) and a routing check with no open,
       short or rule marker (W1)
   * - S1
     - A merge that came after several hole closures on the same current run had no
       operation on its survivor right before it, so the fold found no survivor record to
       take the anchor from.
     - high
     - Each hole-closing merge is issued as a touch of the survivor, which keeps the
       survivor in the cycle before every fold.
     - ``test=events``
     - pass
   * - S2
     - Shapes were joined across a frame boundary, and the shapes of the last frame never
       closed.
     - high
     - The first line of a frame is matched against an empty previous line, and the last
       frame is flushed by a line with frame start.
     - ``test=frames``
     - pass
   * - S3
     - A shape cut by a dropped run had a part that closed at the end of the overflow line
       and was reported without the flag.
     - high
     - Closes at the end of an overflow line and of the line after it are flagged.
     - ``test=overflow``
     - pass
   * - S4
     - A close waited about 200 cycles for a free read slot in a dense line, far past the
       24-cycle close latency.
     - high
     - A pending close goes ahead of the next event, anywhere except directly ahead of a
       FOLD.
     - ``test=latency``
     - pass
   * - S5
     - After a dense group of previous runs, the matcher read one previous run a cycle and
       the close at the line end came too late.
     - high
     - Previous runs behind the scan position are passed without reading them one by one,
       with a skip index of every fourth run's end.
     - ``test=latency``
     - pass

Review of the matcher after freeze
----------------------------------

Three misses found after RTL freeze (throughput at the limit, close latency after merges, a
line end lost in a stall) changed the matcher and the join unit: an eight-slot window that
reads ahead, a tail item that lets the join unit close unreachable fragments before the last
events of a line, and counted line ends in the run queue. The new scheme was described in the
specification first and read by one reviewer who had no part in it, with the requirements,
before its RTL was checked. The reviewer worked cases through the description only. Results
are for the RTL at commit 0476cb2. N1 and N3 C are measured by ``make review-cases``, which
plays their cases on the RTL with the testbench outside its sign-off runs, at commit ccc845e.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result at 0476cb2
   * - N1
     - A previous line of one long run and 254 teeth, under a line of 128 runs that split the
       long run and then 127 runs that each touch every second tooth. Each line costs 256 by
       the requirements' count, but the window holds no more than eight previous runs, so
       the teeth behind the long run are read one a cycle after the splits, and the line
       takes about 379 cycles. The queue overflows and lines are flagged.
     - high
     - None in the RTL. Covering every arrangement needs about 128 previous runs of storage
       or a second read port, which the line buffer does not have. The real cost rule is
       stated in *Contour tracer interface*, Throughput and latency, so that such lines are
       predicted to overflow.
     - ``n1_split_teeth`` in ``make review-cases``: the reviewer's arrangement timed once from
       an empty queue, then eight periods of teeth, split and bridge lines, held back only where
       a queue at the count's rate would pass 16 entries, because the teeth line alone brings
       254 runs in 127 words. ``test=workload`` holds the A1 arrangement at exactly 256 cycles
       for 203 lines.
     - open, listed. At ccc845e the split line takes 377 cycles. Timed alone it is not
       flagged, but in the stretch every split line overflows, and so does each bridge line
       after one, 15 of 24 lines.
   * - N2
     - A shape closes alone behind a last line of 246 runs, and the next line's only run, in
       its last word, touches nine shapes. Without a current run the window had no bound to
       pass against, so the reads stopped, and the close would leave at about 33 cycles.
     - high
     - Without a current run the bound is the run encoder's word position, and the skip
       search jumps to the first group that can still touch in one cycle. The tail item is
       sent once the first event frees a slot.
     - ``test=latency``, last word touching 5, 6, 7 and 9 shapes, and behind 4 to 256 runs
     - pass, 23 cycles
   * - N3
     - No tail item on a frame-first line (A), on a line of 246 runs or more (B), or while a
       rename entry held from the line before points to a survivor not yet continued (C).
       The close then comes after the last word's events, at about 29 cycles.
     - medium
     - A and B: the tail item is sent at once on a frame-first line with an empty list, and
       the run guard counts runs taken and queued against 256. C: not fixed, because it needs
       a rename lookup of up to eight IDs at once (about 5,000 cells); stated as an exception
       in *Contour tracer interface*, Throughput and latency.
     - A and B by scratch stimuli (20 cycles each). C by ``n3c_held_rename`` in
       ``make review-cases``, a lone dot behind a held entry whose survivor only the last
       word's run continues, with five to eight previous runs in its reach.
     - A, B pass outside the bench. C open, listed, 29 cycles with eight events at ccc845e.
   * - N4
     - One-word lines back to back: is the last run's line-buffer write still in the bypass
       when the line-end read is latched?
     - open question
     - The matcher loads its event register only when the join unit takes the item ahead, so
       the line's last event is taken in the line-end cycle and its write is bypassed.
       Read-ahead counts the first event of every run, splits included.
     - ``test=linebuffer``, one-word lines with continuation across the line end, no gap
     - pass
   * - N5
     - The interface's line-end cost was wrong for short lines: a two-run line over two words
       costs two cycles, a one-word line of eight runs costs one.
     - low
     - The rule is stated by when the line's first event reached the join unit and whether
       the previous line's reads had ended.
     - ``test=workload``
     - pass
   * - N6
     - The skip entry of a line's last, partial group: a stale end x could skip the line's
       last run unread, and one shape would leave as two records.
     - open question
     - The last group's entry is written at the line end with the end x of the line's last
       run.
     - ``test=latency``, where every group of the skip index ends at the last run once
     - pass

Review of the area-limit revision
---------------------------------

The area-limit revision's rule (*Contour tracer interface*, Area limit) was read by one
reviewer who had no part in it, with the requirements and the accumulator's description,
before its RTL patch was checked. The cases below are in the revision's bench
(``+test=apb +then=area_limit``), which the revision's design description adds.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - A survivor that is not flagged absorbs a flagged record. The rule's paragraph folded
       the absorbed second-order sums, and its merge table discarded them.
     - medium
     - One rule: the second-order update is gated on the flags as they were before the
       operation, for a merge both records' flags.
     - ``area_limit`` case, survivor flagged, absorbed flagged, and sums passing at 4k and
       16k
     - pass on the patched copy
   * - L2
     - Changing the limit while ``enable`` is 0 did not make records predictable, because a
       line accepted before ``enable`` fell keeps running.
     - medium
     - The interface gives an observable procedure: change the limit between frames, after a
       flush line and 32 idle cycles of ``rec_valid``, and wait for the transfer to land.
     - the four limit settings, each changed between frames after every record arrived
     - pass on the patched copy
   * - L3
     - Each operation was free to use the old or the new limit, which allows outcomes the
       design cannot give, and a close that waits for a credit was not covered.
     - medium
     - Operations are accumulated in event order with one switch point; a bound in port
       terms is given; a waiting close uses the limit in force when it is issued.
     - mid-frame changes inside lines 90 and 100, and a waiting close under ``rec_ready`` low
     - pass on the patched copy
   * - L4
     - ``presetn`` during a limit transfer in flight was not specified.
     - medium
     - The transfer may land or be dropped, and the interface lists the limits an operation
       may then use.
     - ``presetn`` right after a ``CTRL`` write, with no shape near a limit
     - pass on the patched copy
   * - L5
     - "With the limit off the revision equals the base" is false after a limit was set, and
       for ``VERSION``.
     - low
     - Qualified: while the limit has been off since the last ``rst_px_n``, apart from
       ``VERSION``.
     - the generator's check of the off setting against the base model, and the cycle-trace
       comparison of the revisions
     - pass
   * - L6
     - Base tables (``flag_oversize``, ``VERSION``, the hole and close rules) contradicted the
       revision.
     - low
     - The rows name both revisions.
     - every run of the revision's bench expects its ``VERSION``; the ``area_limit`` case
       checks ``flag_oversize`` in every record
     - pass on the patched copy
