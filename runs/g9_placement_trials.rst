G9: placement trials of the tail item's mends
=============================================

G9 placed three states of S9's RTL with the tree's floorplan and flow (``make cts
NUM_CORES=4``, each from an empty stage chain) to judge the mends before a full layout. The
first global route ran on one of them. No detailed route was run. WNS and TNS are setup at
ss, from the report at the end of each stage (``worst slack max``, ``tns max``).

.. list-table::
   :header-rows: 1

   * - RTL
     - placement repair (``3_6``)
     - clock tree (``4_2``)
     - first global route
   * - 9ec58c2 (W21, for comparison)
     - -1.09 ns, TNS -1,511
     - -0.61 ns, TNS -363
     - overflow 6,639
   * - 33619df (start code, four kept runs)
     - -0.64 ns, TNS -529
     - -0.37 ns, TNS -38
     - not run
   * - 582db5a (marks map, gap rule)
     - -1.70 ns, TNS -2,939
     - -0.43 ns, TNS -258
     - overflow 107 (met3 67, met4 37, met1 3), -5.81 ns before repair
   * - ae087cb (one passed shape, second full list)
     - -1.00 ns, TNS -1,522
     - -0.85 ns, TNS -78
     - not run

Findings
--------

The list of twelve entries removes most of W21's congestion: the first global route of
582db5a ends with 107 edges of overflow after 50 extra iterations, against 6,639 in W21. Its
repair after the route made no progress in 25 minutes and was stopped, so no figure after
repair exists.

At 33619df the worst path was the line buffer's half-cycle read into the window through the
decode of the start code::

   runs_by_line.memory.macro/dout1[5] (falls at 6.25 ns, +0.53)
   ... 12-bit compare, decrement and swap ...
   matcher.slot_xe[5][6]/D   arrival 11.82   required 11.18   slack -0.64

582db5a dropped the code for the marks map. Its placement repair then ended with the
tail item's rename count (``matcher.ev_entries_needed``) worst, from ``matcher.cur_half``
through the kept runs' compare with the reach and the count, and with endpoints across the
join unit and the fragment table near -1.6 ns. At ae087cb the same endpoint led, now from
``matcher.cur_valid`` through the gap terms (-0.96 ns on the placed database); bdd5324 takes the gap terms out
of the count.

After the clock tree at ae087cb the violating endpoints are the join unit's closing search
(22 of the worst 40, ``close_high``), the fragment table's moment registers (13, worst
``sum_y_dy_4[18]`` at -0.85 ns) and the matcher (5). The picture shows why the fragment table
fails here and not in release 1.0: the join unit is placed in two parts, one west of the west
macros and one inside the central channel, and the fragment table's accumulator is pushed
east of the channel, away from its macros. In 582db5a's placement the join unit stayed
mostly west and the fragment table's cells lay in the channel. The variation between the
three runs (3_6 from -0.64 to -1.70 ns for small netlist changes) follows where the join unit
lands.

.. image:: g9_placed.png

The picture is ae087cb's database after the clock tree, coloured by unit as in the README:
join unit orange, fragment table red, matcher light green.

Next
----

Keep the join unit west of the central channel, next to the matcher and the line buffer,
so that the channel holds the fragment table beside its macros, and judge it at the clock
tree and the first global route. Then make signoff for both revisions.

Not run
-------

No layout of bdd5324 was built. The global route of 582db5a was stopped in its first repair,
and no detailed route, extraction or sign-off ran on any of these states.
