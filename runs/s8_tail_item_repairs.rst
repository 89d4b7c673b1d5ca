S8: tail item repairs after S7
==============================

S7's tail item split a shape into two records when the next line's start ended a line whose
last run reached its word's last pixel, and four kinds of close stayed later than 24 cycles:
a shape in the word after such a run, a shape right of a comb or of a wide merge, a shape
behind untouched runs in a full window, and the shape that holds ID 255 after starts that found
no ID. These commits mend them in the RTL, which both revisions share:

* 8962eb3: the run queue keeps the end of the last run written since the previous line end and
  gives the tail item a reach in pixels, the maximum over its queued line ends, in place of the
  line-end write's word. Runs without an ID are left off the item's list.
* 5a13612, 865792a, dd35dfc: the line buffer keeps each half's last six runs (start x, fragment,
  no-ID, stretch and start bits) and follows the stretch of one stored ID ahead of them. The
  item goes once every unread previous run is a kept one or in that stretch, and lists the
  kept runs in reach beside the window, at most fourteen entries.
* 73f6814: while unread runs stand between, an earlier item closes only the shapes that
  started among the kept runs right of the line's reach, with a rename-entry count for the
  previous runs still in reach. Group ends keep bits 11 to 1.
* 9ec58c2: the checks on the item's decision path are registered or made from registered
  operands, its list fields load with every item, and it carries the rename entries that it
  needs in place of a list mask.

Results at 9ec58c2
------------------

``make bench`` passes 16 of 16 in both revisions with a worst close of 22 cycles before the
bench cases below and 24 after them. The worst is a dot left of one run at the end of a
four-word line that merges sixteen shapes. The bench's new cases fail on 938d952:

.. list-table::
   :header-rows: 1

   * - Case (bench run)
     - 938d952
     - 9ec58c2
   * - line ended by the next start, pixels at x 15 and 16, 47 and 48, 79 and 80 (``events``)
     - two records for one shape
     - one record
   * - seeded random traffic, 3,423 records (``events``, then ``random``)
     - unexpected record at cycle 53,498 (a split shape)
     - pass
   * - dot in the word after a run ending on pixel 15, seven shapes (``latency``)
     - 28
     - within 24
   * - dot right of a comb of 75, 60 and 12 teeth
     - 90, 75, 27
     - within 24
   * - dot right of a two-word run merging 16, 12 and 10 shapes
     - 31, 27, 25
     - within 24
   * - dot behind 9 to 63 untouched teeth and one to three folds
     - up to 28
     - within 24
   * - the shape with ID 255 after starts that found no ID, eight scenes
     - 25 to 27
     - within 24
   * - dot left of one run merging 12 to 16 shapes
     - 26 to 30
     - 20 to 24

Synthesis gives 2,408,938 um2, 46.48% of the frozen core against the floorplan check's bound of
46.5% (run W21's synthesis). The mends first grew it to 2,412,624 um2 (46.55%). Keeping flags
in place of whole copies of the kept runs and dropping bit 0 of the stored group ends brought
it within the bound.

``make review-cases`` at 9ec58c2 (with the five mended cases moved into the bench)::

   MISS n1_split_teeth: split line 360 cycles against 256 by the count, 15 of the stretch's 24 lines flagged overflow
   MISS n3c_held_rename: close latency 29 cycles, limit 24
   MISS wide_tail: close latency 40 cycles at worst, limit 24; ...; ones 16, runs back to back: 25; ...; pairs 12, runs back to back: 40

``wide_tail`` is new. Its scenes with the line's earlier words matched before the last word
all give 20. With the runs arriving back to back, sixteen runs that each continue a shape give
25 (27 on 938d952), and twelve runs that each join two shapes give 40 (33 on 938d952). In the
second, the longer list finds fewer free rename entries than it needs, so the join unit
refuses the early closes. This is the one scene that is later than on 938d952.
``signoff/pending`` lists it as ``close_latency_wide_tail``.

The cycle-trace comparison with release 1.0 on the sustained workload::

   bash scripts/trace_compare.sh 74d54ec
   TRACE FAIL: first difference (line, old, new):
   12589,13268c12589,13268

The records are the same 3,317 in data. The last 170 of them, from cycle 71,005 on, leave
exactly 3 cycles earlier than on 74d54ec, which fits a tail item that goes sooner on one of the
workload's last lines. The line that gains the 3 cycles was not traced.

Other checks at 9ec58c2 or its merges with the new cases (794f65a):

* ``make coverage``: lines 99.88% (1,673 of 1,675), branches 99.47% (568 of 571).
* ``make fourstate``: pass, 3,085 checks.
* ``make mutants`` at 794f65a: pass by its threshold, with survivors 2, 9, 23 and 26 in the new
  logic and the control survivors 92 and 94, which M7's cases had caught at exactly the
  24-cycle limit. They are left for better cases.
* 600 seeds of a random probe outside the repository, with lines often ended by the next
  start, passed on the RTL of 9ec58c2; six of its first 60 seeds fail on 938d952. The
  committed ``random`` case replaces it.

Not run: gate-level simulation, equivalence, and ``make eco-trace``.
