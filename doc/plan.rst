Contour tracer specification
============================

The contour tracer (``contour_tracer``) turns the comparator's pixel stream into shape
records. Each ``clk_px`` cycle can bring one word of 16 test pixels, 16 reference pixels and
16 sensitivity codes. The block marks the defect pixels, turns them into runs, connects each
run with the runs of the line above, and keeps one 256-bit record for each connected group
of runs (a fragment). When a fragment has no run left on the newest line, its record is
closed and sent south as four 64-bit beats. You configure the block and read its counters
over APB3 on a separate clock.

Everything that you see at the ports and registers is specified in *Contour tracer
interface*. This document describes how the block is built.

The block is one flat level. A partition would add abstracts, boundary budgets and a split IR
budget without shortening any critical path. Flat timing across levels and the sharing of the
IR limit between levels therefore do not arise.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Specification's limit
   * - ``clk_px``
     - 80 MHz (12.5 ns) at ss, 1.60 V, 100 C, with hold also at ff
   * - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk_px``
   * - Scan shift
     - 25 MHz (40 ns) on both clocks
   * - Clock uncertainty
     - setup 375 ps, hold 50 ps
   * - Port delays
     - pixels 4.4 ns in, records 5.0 ns out, APB 11 ns
   * - Clock insertion delay
     - at most 4.0 ns at every corner
   * - Outline
     - 4:1, 46% starting utilization, fixed at RTL freeze (commit 25ca16f) at 4,580.48 x
       1,145.12 um
   * - Static IR drop
     - 2% per rail, with 3 mW in each SRAM
   * - Routing
     - signals on met1 to met4, grid on met4 and met5
   * - Sustained throughput
     - 16 pixels per cycle (``bench_pixels_per_cycle``)
   * - Close latency
     - at most 24 cycles (``bench_close_latency_cycles``)
   * - Scan
     - full scan in 8 chains

Units and pipeline
------------------

Data flows through the units in the order of the table, and there is one module per file.

.. list-table::
   :header-rows: 1
   :widths: 15 17 40 8 10 10

   * - Unit
     - Module
     - Job
     - Stages
     - Cells (estimate)
     - Cells (S1)
   * - Comparator
     - ``pixel_comparator``
     - framing and drop counting, 16 lanes comparing the absolute difference with one of four
       thresholds chosen by the code
     - 2
     - 2,500
     - 5,293
   * - Run encoder
     - ``run_encoder``
     - defect bits to runs (start x, end x), runs across word edges, line-end flush
     - 2
     - 3,000
     - 1,352
   * - Run queue
     - ``run_queue``
     - 64 entries, up to 8 writes and one read a cycle
     - 1
     - 3,500
     - 8,418
   * - Overlap matcher
     - ``overlap_matcher``
     - matches each current run against a window of the next four previous runs and issues
       events
     - 2
     - 2,500
     - 12,378
   * - Line buffer
     - ``line_buffer``
     - previous and current line in one 512x32 macro, with the pending writes bypassed and
       each half's last four runs and the IDs marked on its line kept in registers for the
       tail item
     - macro
     - 500
     - 369
   * - Join unit
     - ``join_unit``
     - rename table, free map, presence and closing maps, event decisions, line-buffer
       writes, operations to the accumulator
     - 2
     - 6,000
     - 15,078
   * - Run moments
     - ``run_moments``
     - sums Σx and Σx² of each run, inside the accumulator while the record is read
     - 4
     - 5,000
     - 3,400
   * - Accumulator
     - ``accumulator``
     - fragment table in eight 256x32 macros, read-modify-write with forwarding
     - 7
     - 12,000
     - 33,076
   * - Record output
     - ``record_output``
     - queue of four records, credits to the join unit, 64-bit stream
     - 1 + 4 beats
     - 2,500
     - 3,428
   * - Registers
     - ``apb_registers``
     - APB3 slave, configuration, counters, crossings
     -
     - 2,000
     - 2,852
   * - No unit
     - ``contour_tracer``, ``reset_synchronizer``
     - tie cell and buffers on the open ``scan_out`` pins, an inverter, two reset synchronizers
     -
     -
     - 24
   * - Total
     -
     - units kept apart, flow's mapping
     -
     - 39,500
     - 85,668
   * - Total
     -
     - flat as built, flow's mapping
     -
     -
     - 71,379
   * - Total
     -
     - flat, stock mapping
     -
     -
     - 45,837

The S1 column and the totals come from run S1, synthesis of the RTL at commit ae247dc with
``RENAME_ENTRIES`` at 16. For the unit counts each unit was kept as a module of its own, and a
count includes the unit's clock gates, synchronizers and wrappers but no macro. Kept apart,
the units add up to 20% more than the flat netlist, because synthesis optimizes nothing
across a kept boundary. Read a unit's count as its share of the design, and the flat count
with the flow's mapping as the size that is placed. Buffers and ties are included in every
count.

The planned size was corrected from the requirements' 38,000 cells to the measured 71,400,
because the requirements give that figure as an estimate. The flow maps for speed
(``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1`` and no adder map), which gives 1.56 times the cells
of the stock mapping for 5% more cell area (572,468 against 546,394 um²). Of the 71,379 cells,
11,201 are flip-flops and 13 are clock gates. Nothing was added to the design or taken out of
it to approach the estimate.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``RENAME_ENTRIES``
     - Cells
     - Buffers and ties
     - Flops and clock gates
   * - 16
     - 72,526
     - 3,145
     - 10,842
   * - 32
     - 74,161
     - 3,177
     - 11,162
   * - 64
     - 77,013
     - 3,387
     - 11,802

``RENAME_ENTRIES`` is 16, the smallest count accepted and the one nearest the requirements'
38,000 cells. Even so, the design is about 1.9 times that estimate. Each entry is one
more merge per line before overflow, so a line without held entries can make 16 merges.

Wrappers hold everything that is not plain logic: ``sram_256x32``, ``sram_512x32``,
``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``, test enable from ``scan_en``),
``synchronizer`` (two flops) and ``reset_synchronizer``.

Events and operations
~~~~~~~~~~~~~~~~~~~~~

The matcher issues at most one event a cycle, and the join unit turns it into at most one
operation a cycle for the accumulator:

* a start becomes START, which writes a fresh record without reading,
* a continue or a split becomes ADD,
* a merge of two fragments becomes FOLD, and a merge that closes a hole becomes TOUCH,
* each closing fragment gets one CLOSE.

A line costs one cycle for each run and each merge (holes included), plus one cycle for its
line end (two in the cases given in *The matcher* below) and one for a tail item (*Early
closes*). A close takes a cycle of its own unless it falls in a cycle without an operation, and
a merge that must wait for its absorbed fragment takes up to two more. A full line is 256
words, and the 64-entry run queue evens out lines that need more than 256 cycles against lines
that need less. A one-word line costs about three cycles, so a stretch of short lines with no
gap fills the queue and must be broken by gaps. A line that overruns a resource is flagged
(*Contour tracer interface*, Overflow).

A close waits for a free credit from the record queue, which returns a credit when a record's
fourth beat is loaded into its output register. The ``record_sent`` pulse, which counts
``RECORDS``, comes one cycle after the fourth beat is accepted. A pending close is issued ahead
of the next event, between any two operations except directly ahead of a FOLD (after a tail
item, also there). An earlier
scheme, in which a close waited for a read slot that a start leaves free, held a close back by
about 200 cycles in a dense line (*Contour tracer design review*, S4).

The matcher
~~~~~~~~~~~

The matcher takes the current runs from the run queue in order of xs and matches each one
against the previous line's runs, which it holds in a window of eight slots filled from the
line buffer. The decision looks only at the first four slots of the previous line. In one
cycle it passes every run among them that ends before the bound below which no later current
run can start, and it issues one event for the current run against the first run left. A
previous run that no current run touches is passed without an event. While the matcher has no
current run, the bound is the run encoder's word position, below which no run of the line can
still start, so the window keeps passing previous runs through a stretch of empty words.

The line buffer gives one read a cycle. A read is issued in every cycle in which a slot is
free, counting the read in flight, so the reads run up to eight runs ahead of the decision.
The data arrives in the next cycle and is written into the slot behind the last one. The
reads follow the line buffer in this order:

1. The previous line's runs, from the read position to the end of that line. A skip index
   holds the end x of every fourth run of a line (64 entries of 12 bits, one copy for the
   previous line and one for the line being written). The entry of a line's last, partial
   group is written at its line end with the end x of the line's last run. A registered search
   finds the first group at or after the read position that can still touch, and the read
   position jumps there in one cycle, so every group before it is passed without reading,
   together with a read of theirs still in flight.
2. Then the current line's own runs from its first, which are the previous runs of the next
   line (read ahead). A run is read ahead only once the join unit has taken its first event
   (start, continue or split) in an earlier cycle. Its entry is then in the macro or in the
   line buffer's bypass of the last two writes when the read is latched.

Slots read ahead stay behind the previous line's slots, and the decision does not look at
them. At the line end the previous line's slots and a read of theirs in flight are dropped,
the slots read ahead become the window, and the reads go on behind them. The first run of the
next line therefore finds its previous runs in the cycle after the line end, and the line end
costs one cycle. When nothing was read ahead, the read of the first entry not read ahead is
issued in the line-end cycle and the line end costs two cycles. That happens on a line with no
run, on a line whose first event reached the join unit less than two cycles before the line end
(most one-word lines), and on a line whose reads of the previous line went on to its last
cycles. That read is always safe. The matcher moves an item into its event register only in a
cycle in which the join unit takes the item ahead of it (or the register is empty), so in the
line-end cycle the join unit takes the line's last event, presents its line-buffer write in the
next cycle, and the line buffer returns that write in place of the macro's data. A frame-first
line is matched against an empty line, so its first run drops every slot and every read in
flight.

The matcher loses a cycle only when its decision needs a previous run that has not arrived.
Reads run whenever a slot is free, also while the matcher issues starts, merges and line
ends, which need no further previous run, and while closes or merge waits hold it. A line in
which the decision takes previous runs faster than one a cycle, because untouched previous
runs lie between the runs that continue, therefore costs no extra cycle as long as the reads
stay within eight runs of the decision. Each cycle in which the window is empty while the
current run still needs a previous run costs one cycle more than the count above. A previous
run that many current runs split holds the first slot for as long as they last, and the reads
stop after eight, so untouched previous runs behind it then cost about a cycle each. Covering
every arrangement would take a buffer of about half a line (128 runs of 33 bits) or a second
read port, which the line buffer macro does not have, so *Contour tracer interface*,
Throughput and latency, states this cost instead.

The skip index, the window's last four slots and the early closes are not in the cell
estimate above. Synthesized alone with Yosys and the slow-corner library (not the flow's
settings), the matcher grew from 7,295 to 8,913 cells, the join unit from 10,482 to 13,005
and the run queue from 6,453 to 6,704 with these changes, about 4,400 cells in all (run T2).

Early closes
~~~~~~~~~~~~

A fragment closes at the end of the first line that does not continue it. Waiting for the
line-end marker puts every event of the line's last word between the last pixel word and the
close, which would be up to 16 events for a word of eight runs that each touch two shapes.
The matcher therefore sends a tail item ahead of the line's last events, once all of the
following hold:

* the line-end marker is in the run queue, which holds at most eight entries,
* no run has been dropped at the queue since it was last empty, neither the current run nor
  the next one carries the mark of dropped runs, and the runs taken so far plus the queued
  entries are at most 256, so that no run of the line can be dropped for its index,
* the fragment of every previous run that the line's remaining runs can still touch is known
  to the matcher, as given below, or the line is frame first,
* the line has not had a tail item yet.

The line buffer keeps the last four runs of each half in registers beside the macro: start
x, fragment ID, and whether the run has no ID, begins a stretch of one stored ID, or took a
new ID. The third condition holds when every previous run not yet in the window is one of
those four, counting a read in flight as not yet in the window. It also holds when the runs
between the window and the four belong to one stretch of one stored fragment ID and the
window's newest run is in that stretch. Equal stored IDs belong to one shape for good,
because renames only merge, and a run without an ID stands alone. The line buffer follows
where the stretch ahead of the four begins as runs leave them. The matcher compares its read
position with that index in a register, so the item may go a cycle later than the stretch
allows, and it compares the read position with a registered first kept index. It ignores the
kept runs for two cycles after a line end, until the line buffer has taken that line's last
write.

The tail item lists the fragment IDs of the window slots and of the kept runs not yet in the
window that a remaining run of the line can still touch, at most twelve (none on a
frame-first line). It carries the number of runs left, at most ten, and the number of rename
entries that it needs, one for each run in reach, counting those that it leaves off between
the current and the next run. A run is listed when it
has an ID and starts no further right than the line's reach, the pixel after the end of its
last run, unless it lies beyond the current run's reach and ends before the pixel ahead of
the next run. No remaining run can touch such a run, because later runs start further right.
When the list went before the current and the next run were both loaded, one more full list
goes once a listed run is seen between them. When the line-end marker is the next item, the reach comes from the current run's
end. While the marker is in the run queue, the queue gives it. The queue keeps the end of the
last run written since the previous line end, because a line that the next line's start ends
gets its line-end marker in a write of its own, and it merges the reach of every queued line
end by its maximum, starting afresh when no line end is queued.

While the third condition does not hold yet, items may go that close only the shapes that
they list, shapes none of whose runs on the previous line a remaining run can touch. The join
unit marks, on each line, the IDs of fragments that join a second run there: a first touch
whose fragment already has a run on the current line, and a merge of such a fragment, which
marks its survivor too. The presence comes from the held lookup one cycle after the event.
The line buffer keeps each half's marks as a 32-bit map by the IDs' low five bits, cleared
with the half's first write. Every run of a shape with two or more runs on a line is
stored with an ID that is marked on that line, so a run whose stored ID is not marked, or that
took a new ID, is the only run of its shape. A shape of one run whose ID shares its low five
bits with a marked ID is not known as such, and it waits like a shape that the item cannot
name.

A window run that passes untouched closes its shape when its shape has no other run on the
previous line. The matcher looks at the runs that left the window one cycle after they left,
takes the newest untouched one of each cycle, and keeps the two newest such runs of the
line. A kept run closes its shape when it starts right of the reach, or right of the current
run's reach while the next kept run starts no later than the next run, and its shape has no
other run. A kept run ends at least two pixels before the next kept run starts, so in the
second case it lies before the next run. The item needs a rename entry for each previous run
still in reach (the window's and the unread ones left of the reach), and the matcher sends it
only when that number is at most the rename entries of the table. Its check is registered,
which is safe because the reach and that number only shrink within a line and kept shapes
stay kept. A new item goes when a passed shape is kept after one has gone. The marks of a
line are complete one cycle after its line end, and the matcher uses them from then on.

In the join unit, every fragment that is present on the previous line, absent from the
current line and not listed (listed, for an item that closes only listed shapes) closes at
once. It moves into the closing map and is flagged if the line has been flagged so far or
follows an overflow line, and its previous-line presence bit is cleared so that the line end
and a later tail item do not close it again.

The join unit takes these early closes only when the rest of the line cannot flag it or
rename a fragment that the item closes: a free ID for each run left, the free rename entries
that the item needs, and no rename entry held from the line before whose survivor has no run on
the current line yet. Such an entry renames previous runs that carry its absorbed ID to a
survivor that the item does not name. Otherwise the item has no effect, and those closes wait
for the line end as before. The rename entries suffice because the remaining runs touch only
listed fragments, also through previous runs not yet read, so each FOLD joins two of their
survivors, and there are fewer FOLDs than listed fragments. From the tail item to the line
end, a pending close may go ahead of a FOLD, and the FOLD then waits one cycle behind a TOUCH
of its survivor.

The tail item costs one cycle of the matcher and the join unit, and each item that closes
only listed shapes one more. It is sent only while at most eight entries wait in the queue, so a
line that the matcher reaches with a backlog does not pay for it, and the backlog cannot grow
by more than a few entries from it.

A shape that closes alone still waits for the reads of the runs in reach when the item can
neither list every run in reach nor name the shape, for example a shape between the last
word's two runs that is neither in the window nor among the kept runs when the item goes
(*Contour tracer interface*, Throughput and latency).

The join loop
~~~~~~~~~~~~~

The rename table maps an absorbed ID to its survivor, and a new entry also rewrites every
entry whose target is the absorbed ID, so one lookup always gives the final survivor. The
previous run's ID comes from the matcher's window register, not from the macro's
half-cycle read. Lookup, merge decision and table update finish in one cycle, and the next
event sees the update. This is the first of the two one-cycle loops.

An entry is normally released at the end of its line. It is held through the next line when
the absorbed fragment already had current runs written, because those runs carry the old ID
when they are read back (*Contour tracer interface*, Overflow). Released entries return their
absorbed IDs to the free map one a cycle after the line end. A closed ID returns 8 cycles after
its CLOSE is issued, when the record has left the fragment table.

A start takes a free ID from the free map. When none is free, the run is dropped, the line is
flagged, and the run's line-buffer entry is written with its start x above its end x. The
matcher passes such a no-fragment entry, and no run of the next line touches it, so all 256
IDs can be in use.

The accumulator
~~~~~~~~~~~~~~~

The record is split over the eight macros. Macro i holds record bits 32i+31:32i, and the
fragment's ID is the address in all of them. Reads use port 1 and writes port 0, so one read
and one write can happen in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A0
     - address to all eight macros
   * - A1
     - macro read, data after the falling edge
   * - A2
     - capture in registers at each macro's read edge
   * - A3, A4
     - run sums to anchor-relative sums, translation of an absorbed record (products of a
       sum with a signed 8-bit offset, in radix-4 Booth form)
   * - A5
     - accumulate, saturation, update enables
   * - A6
     - write back

An operation's read can be older than the writes of the five operations ahead of it. Each
operation in A1 to A5 therefore compares its fragment with the A6 write and takes the written
record and anchor on a match, the newest match winning. A5 takes its input from A6 when the
operation ahead touched the same fragment. That is the second one-cycle loop, and it holds
only the forwarding select, the adders, the saturation and the update enables.

A START does no read. Every operation is written back in A6, TOUCH and CLOSE included, and a
CLOSE writes its record back with the overflow flag that it sends. ``run_moments`` is
instantiated in the accumulator and works out the run's sums from the operation while the
record is read, Σx by A3 and Σx² by A4. The accumulator takes the run's length n from its end
points in A2.

A FOLD always follows an operation on its survivor in the next cycle, so A3 takes the
survivor's anchor from the operation before. The absorbed record must be complete before A3
translates it. The join unit therefore delays a merge while an operation on the absorbed
fragment is less than three cycles ahead, and issues TOUCH on the survivor in the waiting
cycles (at most two). A FOLD whose preceding operation was not on its survivor (a CLOSE, for
example) waits one cycle in the same way.

The write-back path has one update enable per moment group at A5's result. Saturation uses
it to hold the moments, so the value that is forwarded and the value that is written always
agree. The later area-limit revision drives the second-order group's enable from a
registered oversize bit and sets ``flag_oversize``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 36 14 10 8 16

   * - Use
     - Macro
     - Wrapper
     - Words x bits
     - Count
     - Size (um)
   * - Fragment table
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``sram_256x32``
     - 256 x 32
     - 8
     - 479.78 x 397.5
   * - Line buffer
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``sram_512x32``
     - 512 x 32
     - 1
     - 683.1 x 416.54

Port 0 only writes (``csb0`` and ``web0`` low, ``wmask0`` all ones) and port 1 only reads.
Both ports of a macro are clocked by the same, possibly gated, ``clk_px``. Address and
controls are latched at the rising edge. Read data appears on ``dout1`` after the following
falling edge and is captured at the next rising edge by a register placed at the macro. A
write lands at that same falling edge. A read latched at the same rising edge as a write to
the same address is undefined, and the design does not use it. A read latched one edge later
sees the write.

The kit gives only a typical view of the macros. Its ``dout1`` arc from the falling edge is
0.34 to 0.48 ns for the 256x32 and 0.38 to 0.53 ns for the 512x32, depending on the load, and
sign-off adds a 10% derate to it. Any figure that rests on these arcs is an estimate.

The line buffer holds the previous line in one half and the current line in the other, and
the halves swap at each line end. An entry is one run: start x (12 bits), end x (12 bits)
and fragment ID (8 bits), at the run's index within its line. The join unit writes an entry
in the cycle after it decides the run's event, and the matcher can read it at once. The line
buffer therefore compares each read address with the write latched at the read's edge and with
the write presented while the read data arrives, and returns the newer matching write in place
of the macro's data. A run at the end of one line is then seen at the start of the next, even
with no gap and with lines of one word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Drives
   * - ``clk_px``
     - 12.5 ns, 40 ns in shift
     - all units, the pixel side of the crossings, all nine macros
   * - ``pclk``
     - 20 ns, 40 ns in shift
     - the APB side of ``apb_registers``

Each domain has a reset (``rst_px_n``, ``presetn``), asserted asynchronously and
released through a ``reset_synchronizer`` of two flops on the domain's clock. ``test_mode``
selects the raw reset instead. A reset of one domain alone leaves the other running, and
*Contour tracer interface*, Resets, says what each side then sees.

``clk_px`` enters at the middle of the north edge and its tree is built from the middle,
because the strip is four times as long as it is high. The farthest register is about
2,290 + 1,145 = 3,435 um from the root in Manhattan distance, and the insertion delay must
stay within 4.0 ns at all corners. The macros' clock pins hang on the register tree,
balanced with the flops around them. Port budgets count from the mean clock arrival at the
registers, so the port registers are kept on branches near that mean. ``pclk`` enters on the
east edge and drives only the back end.

Each clock port drives a ``clkbuf_16`` placed at its pin, because the ports are modelled as
driven by a ``buf_2``, which cannot charge the wire to the tree's root in time.

The trees are built by the flow's own tree stage rather than by the tree builder, whose trees
on this strip had up to 20 buffer levels and loads of 0.66 pF (5.9 ns of insertion delay at
the slow corner in run W1). At the slow corner a ``clkbuf_16`` takes about 0.3 ns a level at
100 fF and a ``clkinv_16`` about 0.2 ns, and the 150 ps clock slew at typical holds a
``clkbuf_16`` to about 130 fF. Every sink of a domain therefore passes the same cells: a
``clkbuf_16`` leaf of up to 16 sinks and 80 fF, and above it two ``clkinv_16`` levels that
drive up to 16 and 4 loads. Trunks run as even numbers of ``clkinv_16`` repeaters, each
reaching up to 650 um. The ten latest groups get express chains from the port, and early
groups are padded with ``clkbuf_16`` cells until each is within about one buffer delay of the
latest, by slow-corner arrivals.

The stage gate of the fragment table (about 3,100 flops along the central channel) is moved
beside the port buffer, so that its delay overlaps the free trunk, and its flops get a tree of
their own. Each memory gate is moved into the gap beside its macro and drives one chain to
each of the macro's two clock pins. Each lane gate drives a ``clkbuf_16`` and then its own
leaves. The line buffer's clock pins hang on the register tree like registers.

Clock gates sit on the comparator lanes (one for each group of four lanes, enabled by a valid
word) and on the fragment table (the macros' clocks and the accumulator's stage registers,
enabled by a valid operation). Their test enable is ``scan_en``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Data
     - Direction
     - Method
   * - enable, thresholds, area limit
     - ``pclk`` to ``clk_px``
     - toggle handshake, shadow registers load while the source is stable
   * - four counters, loaded bit
     - ``clk_px`` to ``pclk``
     - toggle handshake, snapshot registers load while the source is stable
   * - request and acknowledge toggles
     - both
     - ``synchronizer``
   * - pixel reset state (synchronized ``rst_px_n``, asserted at once)
     - to ``pclk``
     - ``synchronizer``

After either reset is released, one full transfer in each direction is forced before the
pixel domain accepts its first line. The outcome then does not depend on how many transfers
came before (*Contour tracer design review*, R9). Each side sets a flag at its own reset and
holds both handshakes cleared until the other side has echoed that flag, so a reset shorter
than a period of the other clock is still seen. A configuration write that arrives while a
transfer is in flight is kept and sent by the next transfer.

The held words of both handshakes have no reset, and each changes only in the cycle in which
its sender toggles the request, once the acknowledge has returned. A reset that clears a
request flag of 1 makes the other side load the same words once more, so the pixel side
keeps its configuration and the APB side its last snapshot. The exception is a sender reset
that falls within the setup time of the edge that loads the words, which can leave them
mixed as the request flag falls, so that the other side loads a mix of old and new bits. A
snapshot also holds the request level that it was sent with, and the APB side sets
``IRQ_STATUS`` only from a snapshot that arrives with that level, so a snapshot loaded again
reports none of its events a second time.

The data buses of the handshakes carry ``set_max_delay 12.5 -ignore_clock_latency`` with
``set_false_path -hold``. The destination loads no earlier than two edges of the destination
clock after the request toggle first reaches its synchronizer, which is at least 12.5 ns on
either side, so a bus bounded by 12.5 ns has settled.

Test mode
~~~~~~~~~

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 40 ns from the
tester, in phase. The reset synchronizers pass the raw resets and all clock gates are open.
``test_mode`` and ``scan_en`` are static in each mode. Every data port has the tester's
10 ns budget against the clock of the registers behind it: the pixel and record ports against
``clk_px``, the APB ports against ``pclk``, and each scan port against the clock of its
chain's first or last flop.

Floorplan
---------

Outline
~~~~~~~

The outline was fixed at RTL freeze (commit 25ca16f) from the synthesized netlist. Synthesis
gives 2,382,226 um² of cells and macros: 1,810,239 um² of macros (8 x 479.78 x 397.5 +
683.1 x 416.54) and 571,987 um² of cells in 71,217 instances. Utilization counts cells and
macros over the core, so 46% needs a core of 2,382,226 / 0.46 = 5,178,753 um².

The die is 4:1 and the core keeps a 5.44 um margin on each side, so a die height h gives a
core of (4h - 10.88) x (h - 10.88) um. Solving for 5,178,753 um² gives h = 1,144.65 um. The
core height is then rounded to whole rows of 2.72 um: 417 rows give a core height of
1,134.24 um and a die of 4,580.48 x 1,145.12 um (5.245 mm²). The core is 4,569.60 x
1,134.24 um (5,183,023 um²), and the starting utilization is 45.96%.

Before freeze the outline was 4,440 x 1,110 um, sized from the planned 38,000 cells at about
12.4 um² each. The synthesized design is 1.87 times that count, so the frozen outline is
larger.

Data flows west to east. The regions are:

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 14 16

   * - Region
     - x (um)
     - Contents
     - Cells (estimate)
     - Cell density
   * - Front end
     - 0 to 1,150
     - pixel pins on the north edge, comparator below them, run encoder, run queue, matcher,
       line buffer in the south-west corner
     - 12,000 (0.15 mm²)
     - 15% of the 0.96 mm² left beside the line buffer
   * - Join
     - 1,150 to 1,750
     - join unit, run moments
     - 11,000 (0.14 mm²)
     - 20% of 0.67 mm²
   * - Fragment table
     - 1,750 to 3,850
     - eight 256x32 macros, accumulator in the central channel
     - 12,000 (0.15 mm²)
     - 27% of the 0.56 mm² channel
   * - Back end
     - 3,850 to 4,580
     - record queue and formatter, APB registers, crossings
     - 4,500 (0.06 mm²)
     - 9% of 0.65 mm²

The macros obstruct met1 to met4, so signals go round them. Macro orientations,
halos, blockages and pin order are scripted by query from these tables. Each macro has a
5 um halo. Soft blockages keep cells out of the gaps between the macros, their outer
channels and the first 120 um of the central channel, where the west macros' read ports and
the nets between the west units and the channel meet (run G8). During global placement the
join unit is held in a region (x 1,150 to 1,690 um, y 220 to 920 um) together with the
matcher's list registers for the tail item, whose decode feeds only the join unit, and the
region is removed before legalization (runs G10, G11 and G12). Global placement pads every
cell by one site on each side, and global routing holds back 35% of met1 and 30% of met2
(run G12). At least 15% of the
fragment-table channel and of the back end stay free for the later revision, which adds at
most 300 cells.

The later revision's cells go beside the accumulator's write-back stages and the APB
registers, without moving a placed cell. In run W3, the rows within 10 um of the 817
flip-flops of stages A5 and A6 (``fragment_table.*_5``, ``fragment_table.*_6`` and the A6
record, whose flip-flops are named ``fragment_table.rec_push_data``) hold 86,945 free sites
(108,800 um², 30% of those rows) after detailed placement and 78,264 (97,900 um², 27%) after
the tree, the repairs on the global routes and the diodes. The rows within 10 um of the 564
flip-flops of ``registers`` hold 36,503 and 34,766 free sites (45,700 and 43,500 um², 15% and
14%). At about 8 sites a cell, 300 cells need about 2,400 sites.

Fragment table
~~~~~~~~~~~~~~

The eight macros stand in two rows of four with 60 um gaps: 4 x 479.78 + 3 x 60 = 2,099 um,
which fills the region's 2,100 um, so the halos of the end macros reach 5 um into the join
and back-end regions. Height is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Height (um)
   * - outer routing channel, south
     - 25.7
   * - south macro row (R0)
     - 397.5
   * - central channel
     - 285.6
   * - north macro row (MX)
     - 397.5
   * - outer routing channel, north
     - 28.0
   * - total (core)
     - 1,134.3

An upright macro has its read port (``dout1``, ``clk1``) on the north edge. The north row is
flipped (MX) and the south row upright, so all read edges face the central channel, where
the accumulator and the A2 capture registers sit. The write data (``din0``, ``wmask0``) and
``clk0`` are on the outer edge and the write address and controls on the west edge. They are
reached through the gaps and the 25 um outer channels. The read address bits ``addr1[7:4]``
also sit on the outer edge and ``addr1[3:1]`` and ``csb1`` on the east edge, so part of the
read address passes through the gaps too. The gaps and outer channels carry no logic, only
a ``buf_6`` beside each write-side input pin (the placement stage ``3_4_sram_inputs``; 441
buffers, the farthest 18.3 um from its pin, in run G7). The long wire from the logic then
ends on a standard-cell gate that a diode can protect, and the macro pin gets a short stub,
since the macros' pins carry too little gate area for any met4 run to pass the antenna rule.
Each macro's top edge sits 0.575 um above a boundary of the global router's 6.9 um GCells,
between the top of its obstruction and its north pins, so that the GCell holding those pins
stays open to the router (run G6).

A0 drives the read address to all eight macros in one cycle. From the middle of the channel
(x about 2,800) the farthest address pin is about 1,050 um along the channel plus 400 um
through a gap, which fits a full cycle with buffers.

Line buffer
~~~~~~~~~~~

The line buffer is upright in the south-west corner, with its lower left corner at
(25, 25) um, so it occupies x 25 to 708 and y 25 to 442. Its read edge faces north, toward
the matcher. Its write address and controls are on the west edge and its write data on the
south edge, and the 25 um channels on those two sides keep all 48 of them off the die edge
(*Contour tracer design review*, R10).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 46 20 10 14

   * - Edge
     - Ports
     - Span (um)
     - Pins
     - Pitch (um)
   * - North
     - ``pix_*``
     - x 100 to 700
     - 292
     - 2.05
   * - North
     - ``clk_px``, ``rst_px_n``
     - middle, x about 2,220
     - 2
     -
   * - South
     - ``rec_*``
     - x 3,950 to 4,250
     - 67
     - 4.5
   * - East
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - whole edge
     - 102
     - 10.9

Pins on the north and south edges are on met2 and pins on the east edge on met3. The west
edge has no pins.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 26 14 20

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Share of layer
     - Drop at 149 mW (derived)
   * - met1
     - rails, along the rows
     - 0.48
     - 2.72 (rows)
     -
     - under 0.01 mV
   * - met4
     - vertical straps
     - 1.6
     - 27.14
     - 11.8%
     - 0.1 mV
   * - met5
     - horizontal straps, block supply pins
     - 8.0
     - 230
     - 8.5%
     - 34 mV, fed at the strap ends

Met5 carries only the grid: five pairs of straps along the whole strip, and short straps
over the macros. Together they cover 8.5% of the die (``make check-floorplan``, run W3), so
91.5% of met5 stays free for chip routing over the strip. Signals use met1 to met4. The met4
straps stop at the macros, and the met5 straps cross the macros and drop onto their met4
supply pins. Each macro is taller than a met5 pitch (397.5 and 416.54 um against 230 um), and
two straps of each net cross every macro as placed.

Met5 is the top metal of the kit and the neighbours abut to the north and south, so the chip
joins the grid only at the ends of the met5 straps, on the east and west edges. The sign-off
configuration gives the drop analysis exactly those feed points: one on each end of each
full-length strap, 4 um in from the end, at y = 105.44 + 230 k um for VSS and
117.44 + 230 k um for VDD (k = 0 to 4), as the grid script places the straps.

The limit is 2% of the supply on each rail, 36 mV at 1.80 V. The workload's power is 149 mW
(run W3, with 3 mW in each SRAM), 82.8 mA on each rail, or about 16 nA/um² over the core.
The drops in the table are for a rail or strap loaded evenly between its feeds (I R L² / 8),
with the kit's sheet resistances of 0.125, 0.047 and 0.0285 ohm per square:

* a met1 rail between met4 straps of its net 27.14 um apart, for a 2.72 um high row,
* a met4 strap between met5 straps of its net 230 um apart, for a 27.14 um wide column,
* the five met5 straps of a net as one 40 um wide conductor of 4,561 um between the two
  feeds (3.25 ohm), carrying the whole 82.8 mA.

The met5 term sets the drop. It leaves 2 mV of the limit for the vias and the macros'
supply pins, so the estimate alone does not show that the grid holds. The IR check of the
routed design is the figure that counts. On run W3's layout with the end feed it gives
27.5 mV (1.53%) on VDD and 27.2 mV (1.51%) on VSS, worst at fragment-table macro 4
(x 1,990, y 913 um). On run W5's layout, at 157.8 mW, it gives 28.3 mV (1.57%) on VDD and
28.1 mV (1.56%) on VSS. The current is not spread evenly along the strip, so the measured
drop stays under the estimate. The grid therefore holds the limit with 7.7 mV to spare
(W5) and is left as it is. If a later design needed more, wider met5 straps would be the first step:
12 um straps take the met5 term to 22 mV and the layer's share to about 12%. The block is
one level, so the whole 2% is available to it.

Timing budgets
--------------

All budgets are at ss, 1.60 V, 100 C. Port budgets count from the mean clock arrival at the
registers. Each full-cycle path keeps 5% of the period (0.625 ns, 1.0 ns for ``pclk``) for
the 5% derates on cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Path
     - Derivation
     - Budget
   * - Pixel pins to input register
     - 12.5 - 4.4 - 0.375 = 7.725, less 0.625
     - 7.10 ns
   * - Output register to ``rec_valid``, ``rec_last``, ``rec_data``
     - 12.5 - 5.0 - 0.375 = 7.125, less 0.625
     - 6.50 ns
   * - ``rec_ready`` to register
     - 12.5 - 5.0 - 0.375 = 7.125, less 0.625
     - 6.50 ns
   * - APB pins to register, register to APB pins
     - 20 - 11 - 0.375 = 8.625, less 1.0
     - 7.63 ns
   * - Fragment read
     - falling edge to rising edge 6.25 - 0.375 = 5.875, less 0.625, less the access of
       0.53 ns (0.48 ns plus 10%)
     - 4.72 ns of wire and setup (estimate)
   * - Line-buffer read
     - as above, access 0.58 ns (0.53 ns plus 10%)
     - 4.67 ns of wire and setup (estimate)
   * - Join loop
     - 12.5 - 0.375 = 12.125, less 0.625
     - 11.5 ns, register to CAM, survivor choice, table update
   * - Accumulate loop
     - 12.5 - 0.375 = 12.125, less 0.625
     - 11.5 ns, forwarding select, 29-bit add, saturation
   * - Crossing data buses
     - ``set_max_delay``, ``set_false_path -hold``
     - 12.5 ns

APB allows no combinational path from ``apb_paddr`` to ``apb_prdata``
(11 + 11 + 0.375 > 20 ns), so the read data is registered from the address in the setup
phase and driven in the access phase.

Hold is checked at ff with 50 ps uncertainty, and all inputs have a minimum delay of 0 ns.
Routing starts once placed timing at ss, with scan flops, clock gates, 5% derates and
uncertainty, misses by no more than 5% of the period (0.625 ns).

Scan
----

Each flop is on one of eight chains, balanced within 5%, with ``scan_in[i]`` and
``scan_out[i]`` on the east edge. The macros are not on the chains. The RTL leaves the chains
open (``scan_out`` is tied to 0) and the flow stitches them after placement, in placement
order. Each ``scan_in`` reaches its chain through a ``buf_2`` that the stitching adds, because
the ports are buffered before the chains exist. The ``pclk`` flops sit next to the scan pins
and form one segment at the start of one chain. A lockup latch, clocked by ``pclk``, follows
that segment where the chain passes to ``clk_px`` flops. A chain holds one eighth of the
flops, set at RTL freeze, and shifts one bit every 40 ns.

The chains are stitched after global placement in eight horizontal bands, each walked as a
serpentine, so that a chain's wire stays short. The two flops of each synchronizer are kept next
to each other, and no chain ends on a synchronizer's first stage. The lockup latch is a
``dlxtn_1`` named ``scan_lockup_*``, open while ``pclk`` is low. The stitching stage writes each
chain's length and end points to ``scan_chains.txt`` in the flow's reports, which the floorplan
check and the scan shift simulation read.

Verification
------------

The interface specification and a reference model (Python) come before the RTL. The model
applies the rules of *Contour tracer interface* and is the reference for the records. The
self-checking testbench (SystemVerilog) is written from the interface specification by
someone other than the RTL's author. It compares records with the model as a set, because
their order is free, and checks the counters, flags and register accesses. It has at most
twelve runs, under 40 seconds together.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What it sends and checks
     - Figure
   * - ``test=workload``
     - full-width lines with no gap at about 230 events a line, combs over dots, merge waits
       counted, and the activity for power; then 203 gapless lines at exactly 256 cycles by
       the count, with untouched previous runs among continuing ones, without overflow
     - ``FIGURE pixels_per_cycle N``
   * - ``test=latency``
     - isolated shapes, a comb of eight teeth ending in the last word, closes after a dense
       line and behind a dense group of previous runs, and a shape that closes behind 4 to 256
       runs on its last line, so that every group of the matcher's skip index is passed; dots
       that close while the last word's run waits for a read, behind six untouched previous
       runs in the window or after runs that got no fragment ID, a dot in the word after a run
       that ends on its word's last pixel, a dot right of a comb or of a wide merge, a dot
       behind untouched teeth and folds, the shape that holds ID 255 after starts that found
       no ID, and a dot left of one run that merges 12 to 16 shapes, at 24 cycles
     - ``FIGURE close_latency_cycles N``
   * - ``test=events``
     - each event kind, zero to six operations between two on one fragment, W and ∩ shapes,
       merges after several hole closures; then, after a reset, the seeded random traffic of
       ``random``: 72 frames of lines 1 to 40 words wide, half of them ended by the next
       line's start, with dots, bars, U shapes, combs and blobs, many runs starting or ending
       at word edges, gaps of up to 300 cycles, and the counters at the end
     -
   * - ``test=linebuffer``
     - one-word lines and end-of-line to start-of-line continuation, no gap
     -
   * - ``test=overflow``
     - each resource past its limit, 16 merges on a line and one more, held entries, flags on
       both parts of a cut shape, recovery
     -
   * - ``test=backpressure``
     - ``rec_ready`` low for 2,000 cycles over a dense frame, six dots closing together, free
       map full again at the end
     -
   * - ``test=frames``
     - frame-first lines, flush of the last frame, enable falling and rising
     -
   * - ``test=apb``
     - each register and bit, RW1C, ``apb_pslverr`` cases, ``irq``
     -
   * - ``test=reset_px``
     - pixel reset alone in mid-traffic after an even and an odd number of transfers, access
       in the first cycle after; a read of ``LINES``, ``RECORDS``, ``OVERFLOW_LINES`` or
       ``STATUS`` at the second ``pclk`` edge after a fall swept over 100 ns from a snapshot's
       arrival, which returns the counts from before the fall, also when a snapshot arrives
       after it
     -
   * - ``test=reset_apb``
     - APB reset alone, the same way; resets swept over 60 ns after a ``THRESHOLD`` write
       that starts a transfer, and during lines after an odd number of transfers, while a
       line is open and ends, which keeps its thresholds
     -
   * - ``test=saturation``
     - moment window, field ranges, an area of 65,536 in one shape and of 85,996 in a fold of
       two smaller arms, 256 open ends after a fold on one line, saturation of area, steps and
       open ends, back-to-back runs on a saturated fragment
     -
   * - ``test=testmode``
     - ``test_mode`` high with ``scan_en`` low: a pixel reset in mid-line reaches the logic
       through the bypassed synchronizer
     -

Only ``test=workload`` prints the throughput and only ``test=latency`` prints the close
latency. Sign-off reads them as ``bench_pixels_per_cycle`` (at least 16) and
``bench_close_latency_cycles`` (at most 24).

The two figures on the RTL of commit 0476cb2 (run T2 and the bench of M4):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Run
     - Figure at commit 0476cb2
     - Limit
   * - ``test=workload``
     - 16.000 pixels per cycle
     - at least 16
   * - ``test=latency``
     - 23 cycles
     - at most 24

The scan shift simulation (``make scan-shift``) runs the final netlist in Verilator with
``scan_en`` and ``test_mode`` high, shifts a pseudo-random pattern into every chain and checks
that each ``scan_out`` returns it after the chain's length. It covers shift only, not capture,
and a missing lockup latch is not visible in its zero-delay simulation. The four-state
simulation (``make fourstate``) runs the RTL in Icarus and checks that no control output is
unknown after reset. The other figures in this document are derivations or estimates.
